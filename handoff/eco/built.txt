revision eco
commit 8efdff767e284631d15dfb0ea07a08658e30fc8d

file bytes sha256
mykonos_sfb.gds 69620032 d19bb997202edc14f92919e3307aaa359e43bb64769154459ecd975779fbd815
mykonos_sfb.v 7015224 5df8ba4a609a78b85cee21c6c3e32d0da65b5fd9a8490ebdb951ec932ad46bf0
mykonos_sfb_SS.spef 74258433 671cfae47fb6f66d410e6ae6981c62b2e802934178b7f15517077a98de659969
mykonos_sfb_TT.spef 74258433 671cfae47fb6f66d410e6ae6981c62b2e802934178b7f15517077a98de659969
mykonos_sfb_FF.spef 74258433 671cfae47fb6f66d410e6ae6981c62b2e802934178b7f15517077a98de659969
