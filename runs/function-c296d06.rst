function-c296d06: bench, coverage and mutants in sign-off
=========================================================

``signoff run signoff/mykonos_sfb.toml --only lock,design,bench,coverage,mutants,goals`` on the
RTL of commit c296d06 and after.

::

   PASS  bench        15 of 15 items passed, 48 s
   PASS  coverage     3 of 3 items passed, 55 s
   PASS  mutants      2 of 2 items passed, 208 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_samples_per_cycle=1 bench_latency_cycles=148 bench_latency_spread_cycles=0

The goals first failed because only the workload run printed the latency figures, so no maximum
over runs existed. Every run now prints them. Seven mutants survived. One of them, the error-clear
level of the register block inverted, was answered with a new check in ``+test=framing`` (the
error flags survive an AXI reset alone), but it still survives, because the inverted level only
moves the clear by two core cycles. The others are listed in the README with the reason no port
shows them.
