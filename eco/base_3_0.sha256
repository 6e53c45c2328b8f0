5502e6ab595694e7e39aa4f6084be211fbb4e2f8107fe86a5dee243a0ed766e5  kru_slice/final/final.def
b25daa0a16f8f6da5559a569ea425c5451ce7dcf9fa2a2953761c3a22b45883e  kru_top/final/final.def
