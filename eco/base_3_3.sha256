98bf5bc5dc1f44421cc1516bf78d099696a3766450e8418562806fd8dacf36b0  kru_slice/final/final.def
d17dab6dc29d4c64626e137d79aaa2fbc10084399f57bd6aeecd39d06a1e29d4  kru_top/final/final.def
