# Layout of release 1.5 that the sign-off runs of both grades judged: SHA-256 of the DEF, path, run
7492d8ceedfe0406b90dc4ba6a140e64bf0114c0525d81db990d9dc9f9d9f3da build/dr29/pnr/final.def s22
