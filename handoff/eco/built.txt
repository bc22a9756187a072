revision eco
commit fa4545c0af89badce225144f653991b6d932486f

file bytes sha256
mykonos_sfb.gds 69256382 2491082c54af58175984eb0622512df57c7f2e194153edaf523c19d4a6d4a038
mykonos_sfb.v 6941737 3f4a9e7084bdf703c8fb1ce48c29294d1a89753acafaf3a56c3cef30216f8687
mykonos_sfb_SS.spef 74543010 c9e148af549dba2b56d4da1a8b3e556741fa27c65d977843e450724d5eb0f008
mykonos_sfb_TT.spef 74543010 c9e148af549dba2b56d4da1a8b3e556741fa27c65d977843e450724d5eb0f008
mykonos_sfb_FF.spef 74543010 c9e148af549dba2b56d4da1a8b3e556741fa27c65d977843e450724d5eb0f008
