98bf5bc5dc1f44421cc1516bf78d099696a3766450e8418562806fd8dacf36b0  kru_slice/final/final.def
4f926e0120bec68de6bfbff2fe493feea3f6dfe6d585a6ca1001f2a31ec8fd42  kru_top/final/final.def
