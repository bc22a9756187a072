revision eco
commit 9ce9cc57ec5d7896b386ca6ea252b6cf78b968e0 with uncommitted changes

file bytes sha256
mykonos_sfb.gds 69903074 7646eda6b7cb3aeb223d9ee0898f82f51ee425ab91341adad842a97cf93bb9e4
mykonos_sfb.v 7015184 1c3c4f4ed55d978f98a9094f2fb3b6020776d4696ee0a76f33a3bd5bbc5ad811
mykonos_sfb_SS.spef 75207095 fe111189cc828395a9e006fdf829df2133253dcca800f6b3d928a744466f8ff2
mykonos_sfb_TT.spef 75207095 fe111189cc828395a9e006fdf829df2133253dcca800f6b3d928a744466f8ff2
mykonos_sfb_FF.spef 75207095 fe111189cc828395a9e006fdf829df2133253dcca800f6b3d928a744466f8ff2
