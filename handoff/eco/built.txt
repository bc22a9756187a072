revision eco
commit 16d859cb2f14e16c7b6fd24bf10751c6385c1ccd

file bytes sha256
mykonos_sfb.gds 69256382 3dd499863b60456bfffe4c326b1b3c465ed0a492281db49cd71dc9dd9f4d6085
mykonos_sfb.v 6941737 3f4a9e7084bdf703c8fb1ce48c29294d1a89753acafaf3a56c3cef30216f8687
mykonos_sfb_SS.spef 74543010 c9e148af549dba2b56d4da1a8b3e556741fa27c65d977843e450724d5eb0f008
mykonos_sfb_TT.spef 74543010 c9e148af549dba2b56d4da1a8b3e556741fa27c65d977843e450724d5eb0f008
mykonos_sfb_FF.spef 74543010 c9e148af549dba2b56d4da1a8b3e556741fa27c65d977843e450724d5eb0f008
