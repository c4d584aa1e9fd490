# Layouts of releases 1.0 and 1.1 that their release runs signed off: SHA-256 of the DEF, path, run
9869517cb1bd08eba87a09740f021fc2d1dfb753dcd941780a850945759ac92e build/pnr/final.def s4
56f796523245af33917fa1d83acb6a81f3c21081a38d7f58f7ca7cc7046844d6 build/dr24/pnr/final.def s6
