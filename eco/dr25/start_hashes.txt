# Layouts of releases 1.0 to 1.3 that their release runs signed off: SHA-256 of the DEF, path, run
9869517cb1bd08eba87a09740f021fc2d1dfb753dcd941780a850945759ac92e build/pnr/final.def s4
56f796523245af33917fa1d83acb6a81f3c21081a38d7f58f7ca7cc7046844d6 build/dr24/pnr/final.def s6
0c800577f724e64c037ce90343788ddac5a18f2584d94340254f71e7b2eb4fbe build/g1500/pnr/final.def s9
9b371a1546760855469520679705d40199388db5d46391b0984ab05b889b1ca7 build/compare/pnr/final.def s13
