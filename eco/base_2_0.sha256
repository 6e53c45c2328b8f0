763e602805367ccb213dcbff51df3cc54b1d6d0854263a1197c9ef5d6cb2801d  kru_slice/final/final.def
195160b0e6f4cd52f98451f62b2302e49a81708e8deb62238ef1e1d76c106278  kru_top/final/final.def
