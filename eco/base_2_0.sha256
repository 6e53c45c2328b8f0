763e602805367ccb213dcbff51df3cc54b1d6d0854263a1197c9ef5d6cb2801d  kru_slice/final/final.def
1c8933cf840decd2fa6f4ba2cb5d9a4a5b2cf2b23271209e656c8c676a7eadb5  kru_top/final/final.def
