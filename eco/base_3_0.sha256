78f28dd9cfd97955ce93f9c436ff1538e11808ff42dfc0447ec03ee9d62f4705  kru_slice/final/final.def
d55394a31bda18007af20fc7abbe5a8d4c6f8789c2f7f5f69d983acf36be3db5  kru_top/final/final.def
