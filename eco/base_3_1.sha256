98bf5bc5dc1f44421cc1516bf78d099696a3766450e8418562806fd8dacf36b0  kru_slice/final/final.def
4f2ca4f0b5d220d8ea85accd87caf3ef79fe1d257a9c7650fc0cefd2b5fd8075  kru_top/final/final.def
