22fbe7f16fe2e3c4ac950997cc59daac2297f347fdac099afe69b9d048e8a049  kru_top/final/final.def
