78f28dd9cfd97955ce93f9c436ff1538e11808ff42dfc0447ec03ee9d62f4705  kru_slice/final/final.def
53cb96dd897b49fa24402ce1f06ad08f6c03811b7b03e6953bd49d57daec2576  kru_top/final/final.def
