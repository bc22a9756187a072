revision eco
commit a1c479afd8992d9f68eb5caedd0427f333aba8d6 with uncommitted changes

file bytes sha256
mykonos_sfb.gds 69619392 e0b0193e861b54eb0644da098fc894977c9cd041a64ac2d12a817a72cc1c6cbb
mykonos_sfb.v 7015236 9546a5b4a4869288994fd512a8d8c5fe66db9e68cc9b5cfbf9d66bb32034d4a2
mykonos_sfb_SS.spef 74219518 2fbbed1032df0476eb3dc0cd59245726ea1b0e8adb0c98ef7ed2df1787cf8201
mykonos_sfb_TT.spef 74219518 2fbbed1032df0476eb3dc0cd59245726ea1b0e8adb0c98ef7ed2df1787cf8201
mykonos_sfb_FF.spef 74219518 2fbbed1032df0476eb3dc0cd59245726ea1b0e8adb0c98ef7ed2df1787cf8201
