11c4d31e4fafbd321669367550155356ac41fca48f85955f27c0ddd081194b37  kru_slice/final/final.def
35228be9359d4b8082767069b6ddc00b1353dbb6128a06699d2aa7ce63e91ac1  kru_top/final/final.def
