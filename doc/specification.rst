mykonos-sfb specification
=========================

mykonos-sfb is the synthesis filter bank of one f-OFDM transmit front end. It takes blocks of 64 subband samples for eight antenna streams, places them on up to four numerology groups, sharpens the group edges, runs a 64-point IDFT, filters the result through a polyphase network (PPN) with overlap factor 4 and writes the time samples out in natural order. It is one flat hard block in ASAP7, clocked by ``clk`` at 1228.8 MHz (813.8 ps), with one output sample per cycle.

The block is the critically sampled form. Every input block of 64 subband samples gives exactly 64 time samples, so eight streams at 122.88 MSps fill 80% of the cycles. The pipeline advances on every cycle, valid or not, so every block and stream sees the same latency of 148 cycles.

Ports, block framing, the register map and the outcome of colliding requests are given in ``doc/interface.rst``. The bit-exact reference is ``model/sfb_model.py``, and ``model/gen_cases.py`` writes the test cases in ``tests/cases/`` from it.


Function
--------

All arithmetic is on two's complement integers, and I and Q are processed separately except in the twiddle multiply. Every product is exact. Two operators are used throughout.

::

   sat16(v)  = min(max(v, -32768), 32767)
   rnd(v, s) = floor((v + 2^(s-1)) / 2^s)   for s >= 1,   rnd(v, 0) = v

``rnd`` rounds half up and is an arithmetic shift after adding half a step.

Settings take effect at block boundaries. The ingress takes the active map, the weights and the IDFT output shift in the start cycle of a block, and they travel with it. The weights that a sample needs ride with the sample and the shift rides with the start marker. The PPN takes the coefficient set one cycle after the block's first sample enters it. A block is therefore processed with one configuration from end to end.

Ingress mapping
~~~~~~~~~~~~~~~

Sample ``x[k]`` of a block is subband ``k`` (0 to 63, the cycle index within the block). A group ``g`` is active when its ENABLE bit is set and ``first_g <= last_g``. Subband ``k`` is mapped when some active group has ``first_g <= k <= last_g``, and every other subband is set to zero. A slot without ``sb_valid`` inside a block counts as zero. The mapped block is ``m[k]``.

Edge sharpening
~~~~~~~~~~~~~~~

Each subband takes a pair of weights ``(ws, wn)``, both signed Q2.14, by the first rule that applies.

#. ``k`` is the first or last subband of an active group. The group's inner pair is used, from the lowest-numbered group if there are several.
#. ``k`` lies inside an active group. The pair is (16384, 0), which passes the sample unchanged.
#. ``k`` is ``first_g - 1`` or ``last_g + 1`` of an active group (within 0 to 63). The group's outer pair is used, from the lowest-numbered group if there are several.
#. Otherwise the pair is (16384, 0).

Lowest-numbered means the lowest group index, not the lowest subband. A single guard subband between two groups therefore takes the outer pair of the group with the lower index, and a subband that is the edge of one group and just outside another takes the inner pair. Each part of the output is

::

   y[k] = sat16(rnd(ws * m[k] + wn * (m[k-1] + m[k+1]), 14))      with m[-1] = m[64] = 0

Pass-through is exact because ``rnd(16384 * m, 14) = m``. Only the edges and the subbands just outside them change, so an impulse on a subband that is neither an edge nor beside one stays on its subband.

IDFT
~~~~

The IDFT is a 64-point inverse transform without normalisation, decimation in frequency in radix 2^2, with the output in bit-reversed order. It approximates

::

   w[n] = sum over k of y[k] * exp(+j 2 pi k n / 64)

and is defined exactly by three passes over a working array ``a`` of 64 complex integers that starts as ``y`` in natural order.

::

   for (L, rotate) in ((64, yes), (16, yes), (4, no)):
     Q = L / 4
     for base in 0, L, 2L, ... below 64, and n in 0 .. Q-1:
       x0, x1, x2, x3 = a[base+n], a[base+n+Q], a[base+n+2Q], a[base+n+3Q]
       s0 = x0 + x2     s1 = x1 + x3     d0 = x0 - x2     d1 = x1 - x3         (BF2I)
       r0 = s0 + s1     r1 = s0 - s1     r2 = d0 + j d1   r3 = d0 - j d1       (BF2II)
       a[base+n+m*Q] = r_m, multiplied by W(L, n*e_m) when rotate,  with e = (0, 2, 1, 3)

   W(L, t)          = (C, S),  C = floor(16384 cos(2 pi t / L) + 0.5),  S = floor(16384 sin(2 pi t / L) + 0.5)
   cmul((a, b), (C, S)) = (rnd(a C - b S, 14), rnd(a S + b C, 14))

Here ``j (a + jb) = -b + ja``. The multiply by W = (16384, 0) goes through the same formula and is exact. After the last pass ``a[i]`` holds time index ``bitrev6(i)``, and the IDFT emits ``a[i]`` in cycle ``i`` of the block. No twiddle value lies within 0.01 of a rounding tie and no prototype value within 0.002, so any double-precision evaluation of the formulas gives the same tables.

The output shift ``s`` (IDFT_SHIFT, 0 to 7) gives ``v = sat16(rnd(a[i], s))`` for each part.

The datapath widths below cannot overflow. The generator drives each stage with the full-scale sign pattern that maximises one of its outputs, and the extremes it reaches need exactly the stated width, so none can be narrowed.

.. list-table::
   :header-rows: 1

   * - Point in the IDFT
     - Width (bits)
     - Extremes reached
   * - After the first BF2I and BF2II
     - 18
     - -131,072 and 131,068
   * - After the first twiddle
     - 19
     - -185,357 and 185,357
   * - After the second pair of butterflies
     - 21
     - -685,012 and 685,012
   * - After the second twiddle
     - 21
     - -741,429 and 741,429
   * - After the last pair of butterflies
     - 23
     - -2,667,991 and 2,667,991

On every block of the generated cases the fixed-point result stays within 19 units of a floating-point IDFT before the shift. The analytic bound from the twiddle and rounding errors is about 250 units.

Polyphase network
~~~~~~~~~~~~~~~~~

For output block ``m`` of one stream and time index ``p``, each part is

::

   y_m[p] = sat16(rnd(sum over l = 0 .. K-1 of h[p + 64 l] * v_(m-l)[p], 15))

with ``K = OVERLAP = 4`` and ``h`` the 256 coefficients of the selected set in Q1.15. ``v_(m-l)`` counts as zero when the stream has fewer than ``l`` blocks of history.

Each stream keeps a history count (0 to K - 1) and a write bank pointer ``wp`` (0 to K - 1). Both are zero after a core reset. A block whose clear flag is set is treated as if the history count were zero. After each block the count becomes ``min(count + 1, K - 1)`` and ``wp`` advances by one modulo K. The current block is written into bank ``wp``, and bank ``b`` feeds multiplier pair ``b`` with tap ``l = (wp - b) mod K``. The PPN thus rotates coefficients, not data. A bank whose tap exceeds the history count has its read data forced to zero, so no bank needs clearing and no unknown word from an unwritten macro reaches a multiplier.

The PPN saturates because a legal coefficient set can sum to more than full scale. For the prototype below, same-sign data give at most 27,146 (0.83 of full scale) in any branch, but the taps are negative near the quarter points, and at ``p = 63`` the magnitudes sum to 38,389. Blocks whose signs follow the taps (the sign alternating from block to block on one stream) exceed full scale at 23 of the 64 time indices.

Output order
~~~~~~~~~~~~

The PPN emits a block in bit-reversed order, with cycle ``i`` carrying ``p = bitrev6(i)``. The commutator writes the time samples out as ``p = 0`` to 63 in natural order. Each output block is 64 consecutive cycles with ``td_valid`` high and ``td_start`` on the first.

Prototype
~~~~~~~~~

The coefficients that the cases load are the PHYDYAS frequency-sampling prototype for K = 4 and M = 64, whose frequency response is zero at multiples of the subchannel spacing (PHYDYAS deliverable D7.1 on OFDM and FBMC compatibility, section 4.1, The memory preloading technique). With H0 = 1, H1 = 0.971960, H2 = sqrt(2)/2 and H3 = 0.235147,

::

   g[n] = H0 + 2 * sum over k = 1 .. 3 of (-1)^k H_k cos(2 pi k (n + 1) / 256),    n = 0 .. 255
   h[n] = floor(32767 g[n] / max(g) + 0.5)

The peak is 32767 at ``n = 127``. The coefficients are test data held in the coefficient macro, not part of the hardware, and the workload also loads a random set 0.


Pipeline and latency
--------------------

Samples flow west to east through one fixed pipeline. Latency counts from the cycle in which ``sb_start`` is presented (cycle 0) to the cycle in which ``td_start`` is high. The units hold these budgets.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Cycles
     - First sample leaves in cycle
   * - Ingress (input registers at the west pins, framing and mapping)
     - ``sfb_ingress``
     - 2
     - 2
   * - Edge sharpening (window, four real multipliers, sum, round and saturate)
     - ``sfb_sharpen``
     - 6
     - 8
   * - IDFT (63 fill, then 6 butterfly registers, 2 twiddles of 4, 1 for shift and saturation)
     - ``sfb_idft``
     - 78
     - 86
   * - PPN (bank and coefficient read, 8 multipliers, adder tree, round and saturate)
     - ``sfb_ppn``
     - 9
     - 95
   * - Commutator (reorder through the register file)
     - ``sfb_commutator``
     - 52
     - 147
   * - Egress (output registers at the east pins)
     - ``sfb_egress``
     - 1
     - 148

The total is 148 cycles, 2 inside the limit of 150. The IDFT fill and the reorder wait are fixed by the algorithm. The IDFT is a single-path delay feedback pipeline whose delay lines hold 32, 16, 8, 4, 2 and 1 samples, so its first output can leave only after 63 cycles of fill. Every other unit must keep its count, and rounding shares a stage with saturation wherever it can.

A block's first sample enters the PPN's input registers at the end of cycle 86, and the PPN samples SET_SELECT at the end of cycle 87. The block therefore uses the value that SET_SELECT has in cycle 87.

Reorder wait
~~~~~~~~~~~~

The register file word at address ``{block parity, p[4:0]}`` holds sample ``p`` in bits [31:0] and sample ``p + 32`` in bits [63:32], written by mask. Counting from the block's first write, sample ``bitrev6(i)`` is written in cycle ``i`` and sample ``n`` is read in cycle ``D + n``. The two halves of word ``w`` are written in the consecutive cycles ``bitrev6(w)`` and ``bitrev6(w) + 1``.

A read must come at least one cycle after the write of its sample, so ``D >= max(bitrev6(n) - n) + 1``. The largest difference is 49, at ``n = 7`` (written in cycle 56), which gives 50. At ``D = 50`` the read of word 7 in cycle 57 meets the write of its other half (sample 39, ``bitrev6(39) = 57``), and the read-during-write result of the register file is undefined. One more cycle removes that case, so the read starts 51 cycles after the first write. The output leaves the register file one cycle later, which makes the commutator's 52.

``reorder_delay()`` in the model checks every sample of a block against three conditions (read after its own write, no write of the other half in the read cycle, no overwrite by the next block of the same parity 128 cycles later). It returns 51, with the single conflict above at 50. Reads that start 51 to 77 cycles after the first write all pass, so the ping-pong halves hold for back-to-back blocks and for any gap.


Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Wrapper
     - Macro
     - Count
     - Organisation
   * - State banks 0 to 3
     - ``sfb_sram_256x32``
     - fakeram7_256x32
     - 8
     - bank ``b`` is two macros (streams 0 to 3 and 4 to 7), word {Q, I}, address {stream[1:0], p}
   * - Coefficient sets
     - ``sfb_sram_128x64``
     - fakeram7_128x64
     - 1
     - address {set, p}, word {h[p+192], h[p+128], h[p+64], h[p]}, each Q1.15
   * - Reorder buffer
     - ``sfb_rf_64x64``
     - fakeregfile_64x64
     - 1
     - one read and one write port, both clocked by ``clk``, address {block parity, p[4:0]}

Read data appear after the rising edge that samples the address and hold until the next read. A write overwrites the whole word (or the masked bits of the register file). Each macro sits behind its wrapper, and the project's own behavioural models carry the macro names, because the platform ships no usable model for the last two.

Every cycle with a valid sample at the PPN reads three state banks, writes the fourth and reads one coefficient word, so every single-port macro is used at most once per cycle. Register accesses to the coefficient macro take the cycles in which the PPN does not read it (``sfb_coef_port``).

``OVERLAP`` on ``mykonos_sfb`` sets the number of banks and multiplier pairs. 4 is the configuration that is built, simulated and signed off, and the register map is laid out for it.

- ``OVERLAP = 3`` elaborates. The PPN uses only the low 48 bits of each coefficient word (``h[p]``, ``h[p+64]`` and ``h[p+128]``), so ``h[p+192]`` is still written through the register map but never read.
- ``OVERLAP = 5`` elaborates with a second 128x64 macro for ``h[p+256]``. The register map has no window for taps 4 and above, so that macro is never written, and 5 is not a supported configuration.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional period
     - Shift period
   * - ``clk``
     - ``clk``
     - 813.8 ps
     - 10 ns
   * - ``s_axi_aclk``
     - ``s_axi_aclk``
     - 1627.6 ps, ``clk`` divided by two outside the block, rising edges aligned
     - 10 ns

The two clocks are synchronous and every path between them is timed, with one core period from a launch edge to the next capture edge of the other clock. No path between them has a synchroniser. A signal from ``clk`` to ``s_axi_aclk`` must be a level held for at least two core cycles, because the AXI domain samples on every second core edge.

The skew between the ``clk`` and ``s_axi_aclk`` ports at the block boundary must not exceed 10 ps. This is an integration requirement on the clock divider and its distribution. The constraints add it to the uncertainty of the capturing clock on every path between the clocks, in the base and in the ECO.

.. list-table::
   :header-rows: 1

   * - Paths between ``clk`` and ``s_axi_aclk``
     - Base
     - ECO
   * - Setup uncertainty into ``s_axi_aclk`` (50 ps plus 10 ps skew)
     - 60 ps
     - 60 ps
   * - Setup uncertainty into ``clk`` (25 ps plus 10 ps skew)
     - 35 ps
     - 35 ps
   * - Hold uncertainty, both ways (5 ps, 10 ps in the ECO, plus 10 ps skew)
     - 15 ps
     - 20 ps

The s_axi_aclk tree is built to the insertion delay of the clk tree, and the project's scripts report both at SS and FF. About 390 settings bits cross from the AXI flops into the core, and a difference between the trees would need hundreds of hold buffers there.


Resets
------

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain. Both are active low. Each passes through a two-flop synchroniser (``sfb_reset_sync``) clocked by its own domain, so a reset needs a running clock, and no flop has an asynchronous reset. Datapath registers have no reset. Valid bits, counters, state machines and settings have a synchronous one. Each domain sees the other's reset as a level from a core flop.

- ``core_in_reset`` is the core reset OR the core reset delayed by one cycle, registered on ``clk``. It rises one core cycle after the core reset, is high for at least two core cycles, so that an s_axi_aclk edge sees even a one-cycle core reset, and clears two core cycles after the core reset falls.
- ``axi_in_reset`` is ``axi_rst`` registered on ``clk``. It follows ``axi_rst`` by one core cycle and is high for whole aclk cycles.

While a domain is in reset its port accepts nothing. The ingress ignores ``sb_*``, and the AXI slave holds its ready and valid outputs low while ``s_axi_aresetn`` is low and until its control state leaves reset. All settings, shadow and active, and SET_SELECT live in the register block and are reset by ``s_axi_aresetn`` alone.

``s_axi_aresetn`` may be asserted at any time, and the slave must then drive its valid outputs low (AMBA AXI and ACE Protocol Specification, IHI 0022, section on reset). ``axi_rst`` acts only two aclk edges after the first edge that samples the pin low, so the pin also reaches the register block directly, ahead of the synchroniser.

- Each of ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` is its flop ANDed with the pin, so all five are 0 in every cycle in which the pin is low, whatever the clocks do. ``s_axi_bresp``, ``s_axi_rresp`` and ``s_axi_rdata`` are not gated.
- The control state (``state``, ``is_write``, the ready and valid flops, ``response_error`` and ``coef_request``) is reset at every aclk edge that samples the pin low and while ``axi_rst`` is high. A request whose handshake edge samples the pin low is not transferred, and the slave samples requests again at the second aclk edge after the first that samples the pin high.
- Settings, SET_SELECT, the low-half buffer and the core's clear flags follow ``axi_rst`` alone, as below.

Core reset alone
   The pipeline valids, the block framing, the history counts, the write bank pointers, the core's error flags and the per-stream clear flags are cleared. Clearing the clear flags is harmless, because the history counts are cleared with them. Blocks in flight are lost. Settings, SET_SELECT and the macro contents stay, so the blocks after the reset are filtered as before it. A coefficient access in flight ends with SLVERR unless the core had already performed it, as the coefficient port handshake below describes.

AXI reset alone
   Every setting returns to its default (all groups off, set 0 selected). The INNER and OUTER weights return to 0x0000_4000 (self weight 1.0, neighbour weight 0) in both copies in revision ``compact_metal``, and to 0 in the other revisions. A transfer in flight is dropped without a response. A register write whose response would rise at the first aclk edge that samples the pin low is still performed at that edge. ``coef_request`` falls at the same edge, so a coefficient write whose macro cycle has passed stays written, and a pending one is abandoned. The error flags belong to the core and are kept. The core keeps a clear flag for each stream, set in every cycle in which ``axi_in_reset`` is high. A block's clear bit is ``flag[stream] | axi_in_reset`` in the cycle after its start edge, when the ingress opens it, and the block clears its stream's flag unless ``axi_in_reset`` is still high. The clear bit rides with the start marker and zeroes the stream's history at the PPN. A block already in the pipeline during the reset therefore cannot leave history behind, and every block that starts once the defaults are active gives zero output until the block is configured again. ``axi_in_reset`` must be high in the core no later than the first core cycle in which the active settings read as defaults, and the registered level of ``axi_rst`` meets this by one core cycle.

Handshakes between the domains are level request and acknowledge pairs that return to idle together. A side abandons a transfer when it sees the other side in reset. Toggles are not used, because a reset of one side alone would turn a stale toggle into a false event.

Coefficient port handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~

The register block drives ``coef_request`` with the access (``coef_write``, the address ``{set, p}`` and the 64-bit word) held steady, and ``sfb_coef_port`` answers with ``coef_done`` or ``coef_error``. Done means the access was performed, and error means a write was refused. The two are never high together. Neither is cleared by a core reset, and both clear at the first core edge that sees the request low. The register block raises a new request only after it has seen both low, so a flag left from the previous access is never taken for the next one.

- The core performs the access in the first core cycle in which the request is high, the port is armed and the PPN does not read the macro. A read raises done one cycle later, together with its word.
- A write is refused when its set equals SET_SELECT in that cycle. SET_IN_USE equals SET_SELECT in every cycle in which the core can write the macro, because coefficient writes only use cycles without a PPN read. The in-use rule therefore acts on the low-half write in the register block, which checks both SET_SELECT and SET_IN_USE, and never on the core's write.
- After a core reset the port stays disarmed until it has seen the request low, so a request raised before or during the reset is never performed.
- The register block answers OKAY when it sees done and SLVERR when it sees error. When it sees ``core_in_reset`` without done, before or after raising the request, it answers SLVERR and lowers the request.


Modes, scan and clock gating
----------------------------

The modes are ``func`` and ``shift``. Scan is full scan with 16 chains, stitched by location after placement. Chains 0 to 14 run on ``clk`` and hold about 507 flops each, and chain 15 runs on ``s_axi_aclk`` with the register block's flops (about 600). The ASAP7 scan flop gives only QN, so every flop of a chain inverts the bit it passes on. ``scan_out`` is gated by ``test_mode``.

In ``test_mode`` the reset synchronisers pass the port value straight through, so scan controls the resets, and ``scan_en`` forces every clock gate on through the SE pin of its ICG.

Clock gating uses ``sfb_clock_gate``, a wrapper around one ASAP7 ICG cell. It covers the register write enables of the register block, the multiplier input registers (enabled by the sample's valid bit) and each unit's pipeline while it holds no valid sample. At the nominal 80% load a fifth of the cycles carry no sample.


Floorplan
---------

The die is a 2:1 rectangle, long side west to east, and the core sits 1.08 um (four rows) inside it on every side. Data enter on the west edge and leave on the east edge, the register block sits under the AXI pins on the north edge, and clocks, resets, test and scan pins are on the south edge with the clock root at the centre.

::

    north:  s_axi_* pins over the register block
    +--------------------------------------------------------------------------+
    | regs  |                            |B0|  MAC  |B1| coef  |B2|  MAC  |B3| comm |
    W ingress, sharpen, IDFT 1..6 ->     |  |  0,1  |  | tree  |  |  2,3  |  |  RF  E
    |       |                            |B0|       |B1|       |B2|       |B3| egr  |
    +--------------------------------------------------------------------------+
    south:  clocks, resets, test and scan pins, clock root at the centre

Core size
~~~~~~~~~

Utilisation is the area of standard cells and macros over the core area, starting at 53%. The macro areas come from the platform LEFs.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram7_256x32
     - 8.36 x 42.00
     - 8
     - 2,809.0
   * - fakeram7_128x64
     - 16.72 x 21.60
     - 1
     - 361.2
   * - fakeregfile_64x64
     - 8.36 x 28.00
     - 1
     - 234.1
   * - Total
     -
     - 10
     - 3,404.2

A core of 200 x 100 um holds 10,600 um2 at 53%, which leaves 7,196 um2 for about 50,000 cells, or 0.144 um2 per cell. This matches about 8,200 scan flops of 0.36 um2 (SDFHx1) and 41,800 other cells averaging 0.10 um2. The core is sized from the first synthesis at 53%, and it is expected near 200 x 100 um.

Macro placement
~~~~~~~~~~~~~~~

Each bank is a column of its two macros, one flush with the north edge and one with the south edge. The 100 um core height less two 42 um macros leaves a channel of 16 um between them for west-east routing, or 12 um inside the 2 um macro halos. That is about 440 horizontal tracks on M4 and M6 alone, and M5 to M7 are also free above the macros, whose obstructions stop at M4. The signals that cross a bank column (the IDFT output to the banks and pairs, the coefficient and product buses between the pairs and the adder tree, the PPN output to the commutator) are a few hundred, within that.

The macro pins are on M4 along one long edge, at x = 0 in R0. Macros keep R0 or MY orientation so that the pins of each bank face its own multiplier pair. Banks 0 and 1 face each other across pairs 0 and 1, and banks 2 and 3 across pairs 2 and 3. The coefficient macro and the adder tree sit between the two clusters, flush with an edge. The register file sits at the east end beside the egress registers. The IDFT runs west to east in stage order.

Critical path
~~~~~~~~~~~~~

Every cycle the PPN reads three banks and the coefficient macro through the bank-rotation muxes into the multiplier input registers. The budget for that path at SS is as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Core period
     - 813.8
   * - Setup uncertainty
     - -25.0
   * - Macro clock to output, 218 ps plus 10% on its typical-only view
     - -239.8
   * - Setup of the multiplier input register
     - -25.0
   * - Left for wire, rotation mux and history zeroing, before 5% OCV
     - 524.0
   * - Left after 5% OCV on the data path
     - 499.0

About 500 ps remain for the wire and the select, so bank columns must face their pairs and the coefficient macro must stay between the clusters. The macro inputs need 50 ps of setup, which leaves about 670 ps from the address registers after a clock-to-output of about 70 ps. Each multiplier has two internal stages after its input registers, one for the partial products and their carry-save tree and one for the final adder, and SLVT cells are kept for the paths that need them.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Edge length (um)
     - Budget (func)
     - Left inside the block
   * - West (``sb_*``)
     - 37
     - 100
     - input 325 ps
     - 463.8 ps to the input registers
   * - East (``td_*``)
     - 37
     - 100
     - output 410 ps, 10 fF
     - 378.8 ps from the output registers
   * - North (``s_axi_*``)
     - 112
     - 200
     - 895 ps both ways
     - 682.6 ps each way
   * - South (clocks, resets, test, scan)
     - 38
     - 200
     - shift 50% of 10 ns
     - 5 ns

The inside figures are the period less the external budget and the setup uncertainty of the port's clock. Budgets count from the mean clock arrival at the port registers, so the port registers sit at their pins and the project's scripts report their skew. Every input is driven by BUFx4_ASAP7_75t_R and every output other than ``td_*`` loads 5 fF. The resets are bounded by a ``set_max_delay`` of one core period to their flops. The paths from ``s_axi_aresetn`` to the five AXI ready and valid outputs get one aclk period less the 895 ps output budget, 732.6 ps inside the block. At 37 pins on 100 um and 112 pins on 200 um the pin pitch is at least 1.8 um, far above the track pitch.

Hold and ECO room
~~~~~~~~~~~~~~~~~

The IDFT delay lines are wide flop-to-flop chains with no logic between them and are hold-critical at FF. They sit beside their butterflies and twiddle multipliers with a lower placement density, to leave free sites for hold buffers in the base and in the ECO. The same room is kept at the macro input pins and where the settings enter the core. The production ECO raises hold uncertainty to 10 ps and tightens the transition limit to 120 ps, and it must fit in 3% added cell area and 2% moved cells.


Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative (revision ``compact``) lays the released synthesis out anew for a front end that stacks its eight instances at the same 99.9 um pitch in a narrower column. The die keeps the 99.9 um height and is 180.036 um (3,334 sites) wide, 17,985.6 um2 against the 18,000 um2 allowed. The core is again 1.08 um inside the die, 177.876 x 97.74 um or 17,385.6 um2. Starting utilisation is then (6,787.7 um2 of synthesised cells + 57.2 um2 of spare cells + 3,404.2 um2 of macros) / 17,385.6 um2 = 59.0%, and the outline is 1.80:1. Both figures follow from the fixed height and the area cap, so the floorplan check holds ``compact`` to them while the released revisions keep 53% and 2:1.

Every ``sb_*`` and ``td_*`` pin keeps its y position in ``base``, taken from the committed pin list of ``base``, so the neighbours abut unchanged. The 112 AXI pins stay over the register block in the west region, in the released order, at 0.672 um (14 tracks of M5). They need 74.6 um, more than the 58.6 um they take in ``base`` at 0.528 um. The other edges keep their released order and the same 0.672 um spacing, and the clock pins sit at the new centre of the south edge.

The macros keep their arrangement and are packed from the east edge. The width comes out of the bank region first. The multiplier gaps narrow from 18 to 14 um, which still holds the 2.16 um pin strip of each bank and 7.5 um of free rows. Macros back to back share one 1.08 um halo on their sides without pins (the coefficient macro against bank 2, bank 3 against the register file), and bank 1 meets the coefficient macro's 2.16 um pin strip across its own halo, so 2.16 um of cells stay beside the coefficient read pins. The channel between stacked macros stays 13.74 um, or 11.58 um between the rows.

.. list-table::
   :header-rows: 1

   * - Width, west to east
     - ``base`` (um)
     - ``compact`` (um)
   * - West region, core edge to the halo of bank 0
     - 83.90
     - 78.94
   * - Halo of bank 0, side without pins
     - 1.08
     - 1.08
   * - Bank 0
     - 8.36
     - 8.36
   * - Multiplier gap 0-1, macro to macro
     - 17.93
     - 14.00
   * - Bank 1
     - 8.36
     - 8.36
   * - Bank 1 to coefficient macro (halo, pin strip, halo)
     - 8.14
     - 4.32
   * - Coefficient macro
     - 16.72
     - 16.72
   * - Coefficient macro to bank 2
     - 2.16
     - 1.08
   * - Bank 2
     - 8.36
     - 8.36
   * - Multiplier gap 2-3, macro to macro
     - 18.12
     - 14.00
   * - Bank 3
     - 8.36
     - 8.36
   * - Bank 3 to register file
     - 2.16
     - 1.08
   * - Register file
     - 8.36
     - 8.36
   * - East end, halo, pin strip and egress
     - 5.63
     - 4.86
   * - Core
     - 197.64
     - 177.88

The next table gives room (row area), cell area and density for each region at global placement. The ``base`` figures are from the released layout (``base-route``), the ``compact`` figures from the compact layout as built, with the register block seeded (``runs/compact-place.rst``, second layout). The west region loses 485 um2 of room and rises from 51.6% to 58.0%, well below the 72% at which the outline would be at risk. The east end takes more of the commutator and PPN output logic than in ``base``, because the whole bank region is denser.

.. list-table::
   :header-rows: 1

   * - Region
     - Room ``base`` (um2)
     - Cells ``base`` (um2)
     - Density ``base``
     - Room ``compact`` (um2)
     - Cells ``compact`` (um2)
     - Density ``compact``
   * - West region
     - 8,197.2
     - 4,226.7
     - 51.6%
     - 7,711.6
     - 4,475.5
     - 58.0%
   * - Multiplier gap 0-1
     - 1,561.0
     - 780.9
     - 50.0%
     - 1,175.9
     - 674.2
     - 57.3%
   * - Coefficient column
     - 2,015.4
     - 1,133.6
     - 56.2%
     - 1,563.5
     - 978.3
     - 62.6%
   * - Multiplier gap 2-3
     - 1,581.9
     - 769.8
     - 48.7%
     - 1,175.9
     - 671.4
     - 57.1%
   * - East end
     - 1,165.8
     - 331.4
     - 28.4%
     - 1,003.7
     - 621.7
     - 61.9%
   * - Bank region in all
     - 6,715.5
     - 3,264.8
     - 48.6%
     - 5,310.2
     - 3,204.1
     - 59.7%

The delay-line zone keeps its place and proportions, from 8% of the core width to the pin strip of bank 0 and over the south 62% of the core height, so it shrinks from 65.93 to 62.55 um wide (3,995.5 to 3,790.2 um2 of room). In ``base`` it holds 1,904.3 um2 at global placement (47.7%), under its cap of 80% x 0.65 = 52%, and the tree, repair and hold buffers bring it to 2,031.5 um2 (50.8%) in the final database. The production ECO adds under 1 um2 there (2,032.4 um2 in ``eco``), since it mends hold mostly by flavour swaps. The same IDFT cells fill 50.2% of the narrower zone, and the compact layout repairs hold at the production uncertainty of 10 ps from its first tree, which takes more buffers than the 3.2 points of ``base``. A cap of 52% would push IDFT cells out of the zone, across bank 0, so the zone's partial blockage is raised from 80% to 85% in ``compact``, a cap of 55.3%, which leaves 45% of its sites free at global placement for those hold buffers. At global placement the zone holds 2,107.0 um2 (55.6%), 0.4 points over its cap, which global placement does not hold as a hard bound.

In the first compact placement the register block's settings registers and their muxes went east, out of the denser west region, up to 131 um from the AXI pins and the ingress that read them; after routing, 43 pins missed the transition limit and the AXI tree came 16.9 ps after the clk tree. A placement region for the block was ignored by global placement, and exclusive fences made it diverge (``runs/compact.rst``). The compact layout therefore fixes the block's named cells for global placement at their places in the base layout, x scaled by 0.9415 from the west region of ``base`` to that of ``compact`` (``flow/register_seeds.csv``, generated from the frozen base layout), and frees them before repair and legalisation. The block then holds 280.7 um2 in the west region, as in ``base``, and the logic around it follows by its wires.

Spare cells for metal-only fixes are placed before global placement, 28 clusters on a grid of 25.4 x 24.4 um, each of 16 cells in two rows (57.2 um2 in all, 0.74% of the cell area at placement). ``doc/integration.rst`` lists them.

Metal-only fix
~~~~~~~~~~~~~~

Revision ``compact_metal`` is the compact derivative with two changes at the registers. ID reads 0x5346_4205, and INNER and OUTER reset to 0x0000_4000 in the shadow and in the active copy, so that a group enabled before its weights are written passes its edges unchanged. The other reset values, the commit, the byte strobes, the latency of 148 cycles and the framing are those of ``compact``. The RTL and bench changes are patches in ``eco/compact_metal`` that make applies to copies of ``rtl/`` and ``tb/``, so the released sources still build ``base``, ``eco`` and ``compact``. The change is made on the routed ``compact`` database by connecting spare cells with new wires on M1 to M5. No cell is added, moved or resized, V5 and the layers above it keep every shape, and at most 200 nets are routed again.


Power grid and IR budget
------------------------

The power grid has M1 and M2 follow-pin rails, via stacks and a mesh on M8 (horizontal) and M9 (vertical). The M9 straps are the block's supply pins. The limit of 2.5% is the block's own drop per rail, counted from its M9 pins. The drop of the chip grid down to those pins is budgeted at the chip level, since the drops of the levels add.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Current at 0.7 V
   * - Single-port macros (8 x 256x32, 1 x 128x64), 3 mW each
     - 27 mW
     - 38.6 mA
   * - Register file, 4 mW
     - 4 mW
     - 5.7 mA
   * - Standard cells, the rest of an estimated 5 W/mm2 over the core (100 mW)
     - about 69 mW
     - about 99 mA

Flow and sign-off read run-time copies of the macro views without internal power, because the fakeram Liberty charges 1.345 pJ for each clock edge, which sign-off would count on top of the stated figures. The macro power is then 8 x 3 + 3 + 4 = 31 mW.

The limit holds at SS (0.63 V, 100 C), as every target does, so it is 15.75 mV per rail. The first grid gives about half of it to the rails between via stacks. A VDD or VSS rail feeds a strip 0.54 um wide (the row on each side), which draws about 3.9 uA per um of rail at 5 W/mm2. M1 and M2 rails in parallel have about 28 ohm per um (from the platform's layer resistances). A rail fed from both ends over a length ``P`` drops ``i r P^2 / 8``, so 8 mV allows via stacks at most about 24 um apart along each rail. The rest of the budget covers the via stacks, the M8 and M9 mesh and the macro supply pins.

A rail segment that ends at a macro halo is fed from one end only, and a load at its far end sees the whole segment. The first sign-off run, with M5 straps every 10.8 um for each net, measured 3.69% on VDD at such a segment above the register file, where the straps began one rail too high and a BUFx24 clock buffer drew from a segment fed 13 um away (``runs/signoff-real7.rst``). The grid now has M5 straps every 5.4 um for each net, running up to the top and bottom edges of every macro, so no segment end is more than 5.4 um from a strap of its net. The stacks from M5 to M8 have at most seven rows of cuts, because a taller array leaves an M6 pad over the 0.64 um that M6 allows. The first ``make signoff`` with this grid measured 1.50% on VDD and 1.41% on VSS at 74.6 mW and TT (``runs/signoff-make-b0baa44.rst``). At SS the same grid gives 2.11% (13.3 mV) at 67.6 mW in ``base`` (``runs/rebuild-8efdff7.rst``). These figures rest on the stated macro power.


Reference model and cases
-------------------------

``model/sfb_model.py`` implements every step above bit-exactly: framing, mapping, weight selection, sharpening, the IDFT of three passes with its twiddle table, the output shift, the PPN with banks, history counts, clear flags and set selection, and the natural output order. It also models the register block's shadow and active settings, SET_SELECT and the coefficient window with its refusal rules. ``SynthesisFilterBank.run()`` takes a list of block events (stream, 64 samples, settings, set, clear, mute) and returns the output blocks.

The register block is built for one revision, ``base`` unless another is named, and ``eco`` and ``compact`` behave as ``base``. For revision ``mute`` it reads ID as 0x5346_4202 and holds STREAM_MUTE, which follows the byte strobes and is cleared by an AXI reset. For revision ``compact_metal`` it reads ID as 0x5346_4205, and INNER and OUTER reset to 0x0000_4000 in both copies. ID reads 0x5346_4201 in the other revisions, and 0x040 is unmapped in all but ``mute``. The mute flag of a block event is its stream's bit as the block takes it, and a block is unmuted when the flag is left out, so callers written before the revision get the same results. A muted block goes through every step and into the bank history as any other, and only its 64 output samples are replaced by zeros. The model has no notion of cycles, so the caller sets the flag of each block from the edge at which the block takes its bit and from the sticky span after an AXI reset (``doc/interface.rst``, Stream muting).

``model/gen_cases.py`` writes each case ``NAME`` as three files in ``tests/cases/``, from fixed seeds. Each file begins with a comment line naming the generator, and its first word is the number of words that follow, in the same width.

.. list-table::
   :header-rows: 1

   * - File
     - One word for each
     - Word
     - Hex digits
   * - ``NAME.cfg.hex``
     - AXI write, applied in order before the traffic
     - {addr[11:0], data[31:0]}
     - 11
   * - ``NAME.in.hex``
     - input cycle (word ``n`` is presented in input cycle ``n``)
     - {sb_valid, sb_start, sb_stream[2:0], sb_i[15:0], sb_q[15:0]}
     - 10
   * - ``NAME.out.hex``
     - expected output sample, in output order
     - {td_start, td_stream[2:0], td_i[15:0], td_q[15:0]}
     - 9

The configuration of every case loads the prototype into set 1, selects set 1, writes the settings and commits with set 1 kept. The model takes its settings from those writes through its own register block, so a write that the rules refuse stops the generator. The first block of each stream carries the clear bit, as it does after the power-up AXI reset.

``stream_mute`` also writes STREAM_MUTE after the commit, and its expected output comes from the model of revision ``mute``. It is a case for that revision alone. The released revisions ignore the write, so their output for it is the unmuted one.

``default_weights`` leaves the eight weight writes out, so every pair keeps its reset value, and its expected output comes from the model of revision ``compact_metal``. It is a case for that revision alone. The other revisions zero the group edges for it.

.. list-table::
   :header-rows: 1

   * - Case
     - Configuration
     - Stimulus
     - Writes
     - Input cycles
     - Blocks
   * - ``workload``
     - groups 4 to 27, 30 to 59 and 61 to 63, group 3 disabled over 0 to 2, shift 5, random set 0
     - 5 back-to-back blocks per stream (2,560 cycles), then 40 blocks at 80% load with gaps of uneven length
     - 271
     - 5,760
     - 80
   * - ``sharpen_groups``
     - groups 4 to 27 and 30 to 59, shift 5
     - impulse on subband 15, impulses on the edges and a guard, random QPSK
     - 143
     - 894
     - 12
   * - ``sharpen_one_group``
     - group 2 on 10 to 20, group 1 enabled with first above last
     - impulses inside, on the edges and in the disabled ranges, random QPSK
     - 143
     - 882
     - 11
   * - ``sharpen_touching``
     - groups 10 to 29 and 30 to 40, a one-subband group 41 overlapped by 41 to 45
     - impulses at the touching edges, random QPSK that saturates the sharpening
     - 143
     - 894
     - 12
   * - ``sharpen_band_edges``
     - groups 0 to 20 and 43 to 63
     - impulses on subbands 0, 63 and the other edges, random QPSK
     - 143
     - 881
     - 11
   * - ``sharpen_single_guard``
     - groups 2 to 18, 20 to 38, 40 to 50 and 52 to 60, indices out of frequency order
     - impulses at the edges, random QPSK
     - 143
     - 965
     - 13
   * - ``saturate``
     - one group 0 to 63 with pass-through weights, shift 0
     - full-scale DC and subband-1 blocks alternating in sign, and same-sign DC blocks
     - 143
     - 1,152
     - 18
   * - ``stream_mute``
     - the groups, weights and shift of ``workload`` without set 0, then STREAM_MUTE 0x0000_00A5 (streams 0, 2, 5 and 7 muted)
     - workload data, 4 back-to-back blocks per stream (2,048 cycles), then 24 blocks at 80% load with gaps of uneven length
     - 144
     - 3,968
     - 56
   * - ``default_weights``
     - groups 0 to 12, 14, 15 to 40 and 45 to 63, shift 5, no weight written
     - impulses on an interior subband and on every edge, random QPSK, 16-QAM and full-scale noise
     - 135
     - 1,028
     - 14

The generator stops with an error unless each of these checks holds.

- Every block's fixed-point IDFT is within the analytic error bound of a floating-point IDFT.
- The IDFT widths hold for the worst-case sign patterns, and each is needed in full.
- The read delay of the reorder buffer is 51, and 50 fails at word 7.
- No twiddle or prototype coefficient lies near a rounding tie, the twiddles at 0 and 90 degrees are exact, and the prototype peaks at 32767 for ``n = 127``.
- With every group disabled the output is zero, and a subband neither mapped nor next to a mapped one is zero after sharpening.
- Each case's weight selection matches a table written out by hand for it, and each interior impulse stays on its own subband after sharpening.
- The workload saturates at the IDFT shift in at most 0.1% of its parts (it does in none), and ``sharpen_touching`` does saturate the sharpening sum.
- In ``saturate`` the PPN reaches both rails on the alternating streams (241 saturated parts) and never saturates on the same-sign stream.
- The register model refuses a write to the selected set and a coefficient write without all byte strobes.
- ID reads 0x5346_4201 in the released revisions, where STREAM_MUTE reads 0 after a write and mutes nothing. In revision ``mute`` ID reads 0x5346_4202, and STREAM_MUTE resets to 0, takes byte lane 0 alone, gives one bit per stream and is cleared by an AXI reset.
- A stream whose blocks are muted in an irregular pattern gives zeros on exactly those blocks, and every other block equals the unmuted run, also right after a muted one.
- In ``stream_mute`` every block of a muted stream is zero, and every block of the other streams equals the output of the same case with MUTE at 0. That output has no silent block, the released revision gives it for the case as written, and each of the 28 muted blocks is zero on all 64 samples. Muted and unmuted blocks follow each other back to back in all four orders.
- No ID other than that of ``mute`` has a bit that the ``mute`` ID adds to the ``base`` ID. In revision ``compact_metal`` ID reads 0x5346_4205, INNER and OUTER reset to 0x0000_4000 in both copies and return to it at an AXI reset, a write through byte lane 0 alone keeps bit 14 of a self weight while one through lane 1 alone changes it, and a commit without weight writes gives pass weights. The other revisions reset the weights to 0.
- In ``default_weights`` every subband takes (16384, 0), every sharpened block equals its mapped block, and the output equals that of revision ``base`` with the pass weights written out. Revision ``base`` with the case's own writes zeroes every edge and gives another output for each of the 13 blocks with data on an edge.

Each check was made to fail once by changing the model or the generator on purpose (swapped butterfly outputs, a truncated twiddle, a prototype value on a tie, the outer pair before the inside rule, the highest group winning, no mapping, a wrapping PPN, an IDFT stage one bit narrower or wider, no other-half rule in the reorder, a writable selected set, shift 3 in the workload). The mute checks were made to fail in the same way (a muted block kept out of the bank history, the mute flag ignored, STREAM_MUTE written without regard to the strobes, mapped in the released revision, kept through an AXI reset, the old ID in revision ``mute``, the bit of the neighbouring stream taken, stream 5 left unmuted, stream 3 muted as well, the released output taken from revision ``mute``, MUTE 0x55, which alternates muted and unmuted blocks, and the held bit changing one sample late). So were the checks of the weight reset (the weights of ``compact_metal`` reset to 0, its active copy alone reset to 0, OUTER left at 0, every revision reset to 1.0, ID 0x5346_4203, weight writes without regard to the strobes, the case taken from revision ``base``, the weights written in the case, and a case without data on an edge).
