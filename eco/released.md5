4fe4d62e7356c6d8cb362fe3eeac0ef0  build/850/layout/6_final.def
0a8b92fb9d7664062ba9d31cdc9e23ab  build/1000/layout/6_final.def
dd969a8f057a19bb3eec054550625bc4  build/850/eco/layout/6_final.def
9630a5015aff9b3e93f60958f8d36c09  build/1000/eco/layout/6_final.def
