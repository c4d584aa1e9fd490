# Layout of release 1.4 that its release run signed off: SHA-256 of the DEF, path, run
cf48bc214dfa2138b25d5ef24e4cd2a4ded01231cb740bcd04dbfa6ef8bca769 build/dr25/pnr/final.def s16
