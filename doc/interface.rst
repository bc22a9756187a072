mykonos-sfb interface
=====================

The block has two data ports on ``clk``, a subband input on the west edge and a time-domain output on the east edge, and an AXI4-Lite slave on ``s_axi_aclk`` on the north edge. Clock, reset and scan pins are on the south edge. All ports are sampled and driven on rising edges. A value is presented in a cycle when it is stable before the edge that ends the cycle, and cycle numbers below count core cycles unless they are marked as aclk cycles.


Ports
-----

West edge, ``clk``
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``sb_valid``
     - in
     - 1
     - sample slot carries a subband sample
   * - ``sb_start``
     - in
     - 1
     - first subband of a block
   * - ``sb_stream``
     - in
     - 3
     - stream index, read in the start cycle only
   * - ``sb_i``
     - in
     - 16
     - in-phase part, signed Q1.15
   * - ``sb_q``
     - in
     - 16
     - quadrature part, signed Q1.15

East edge, ``clk``
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``td_valid``
     - out
     - 1
     - time sample present
   * - ``td_start``
     - out
     - 1
     - first time sample of a block
   * - ``td_stream``
     - out
     - 3
     - stream index of the block
   * - ``td_i``
     - out
     - 16
     - in-phase part, signed
   * - ``td_q``
     - out
     - 16
     - quadrature part, signed

``td_start``, ``td_stream``, ``td_i`` and ``td_q`` are 0 in every cycle in which ``td_valid`` is 0.

North edge, ``s_axi_aclk``
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1 each
     - write address handshake
   * - ``s_axi_awaddr``
     - in
     - 12
     - byte address, bits [1:0] ignored
   * - ``s_axi_awprot``
     - in
     - 3
     - ignored
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1 each
     - write data handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - byte strobes
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1 each
     - write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - OKAY (0) or SLVERR (2)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1 each
     - read address handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - byte address, bits [1:0] ignored
   * - ``s_axi_arprot``
     - in
     - 3
     - ignored
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1 each
     - read data handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - OKAY (0) or SLVERR (2)

South edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 813.8 ps
   * - ``s_axi_aclk``
     - in
     - 1
     - AXI clock, ``clk`` divided by two, rising edges aligned, at most 10 ps of skew to ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronous
   * - ``s_axi_aresetn``
     - in
     - 1
     - AXI reset, active low, synchronous
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronisers and enables ``scan_out``
   * - ``scan_en``
     - in
     - 1
     - scan shift, forces the clock gates on
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, 0 unless ``test_mode`` is high

The module header lists the south edge's ports first and then the west, east and north ports, each group in the order of its table.


Data ports
----------

Input blocks
~~~~~~~~~~~~

A block is the cycle in which ``sb_valid`` and ``sb_start`` are high while no block is open, and the 63 cycles after it. Cycle ``k`` of the block carries subband ``k``, and the block's stream is ``sb_stream`` of its first cycle. A new block may start in the cycle after subband 63, so blocks can follow each other without a gap, on any mix of streams.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``sb_valid``
     - ``sb_start``
     - Outcome
   * - no block open
     - 1
     - 1
     - a block opens, this is subband 0
   * - no block open
     - 1
     - 0
     - ignored, no error
   * - no block open
     - 0
     - any
     - nothing
   * - subband 1 to 63
     - 1
     - 0
     - sample taken
   * - subband 1 to 63
     - 1
     - 1
     - sample taken as this subband, the start and ``sb_stream`` are ignored, ERR_START is set
   * - subband 1 to 63
     - 0
     - any
     - the sample is 0, ERR_MISSING is set

ERR_START and ERR_MISSING are sticky bits of STATUS. Inside a block ``sb_stream`` is not used.

Output blocks
~~~~~~~~~~~~~

Every input block gives one output block of 64 consecutive cycles with ``td_valid`` high, the time samples ``p = 0`` to 63 in natural order and ``td_start`` on the first. ``td_start`` is high exactly 148 cycles after the input block's ``sb_start``, for every block and stream. Output blocks leave in the order in which their input blocks started, so back-to-back input blocks give back-to-back output blocks, and the output rate is one sample per cycle.

The content of each output block is given by the specification and by ``model/sfb_model.py``. A block takes the active settings in its start cycle and the coefficient set selected 86 cycles later, when its first sample reaches the PPN.


Register map
------------

All registers are 32 bits wide. Bits not listed read 0 and ignore writes. Reads of unmapped addresses return 0 with OKAY, and writes to them are ignored with OKAY.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5346_4201
     - identification
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0000
     - [0] COMMIT, [8] SET_SELECT
   * - 0x008
     - STATUS
     - RO, W1C
     - 0x0000_0000
     - [0] SET_IN_USE, [1] CORE_IN_RESET, [8] ERR_MISSING, [9] ERR_START
   * - 0x00C
     - IDFT_SHIFT
     - RW, shadowed
     - 0x0000_0000
     - [2:0] output shift of the IDFT
   * - 0x010 + 4g
     - GROUP0 to GROUP3
     - RW, shadowed
     - 0x0000_0000
     - [0] ENABLE, [13:8] FIRST, [21:16] LAST
   * - 0x020 + 8g
     - INNER0 to INNER3
     - RW, shadowed
     - 0x0000_0000
     - [15:0] self weight, [31:16] neighbour weight, signed Q2.14
   * - 0x024 + 8g
     - OUTER0 to OUTER3
     - RW, shadowed
     - 0x0000_0000
     - same layout as INNER
   * - 0x040 to 0x7FF
     -
     -
     -
     - unmapped
   * - 0x800 to 0xBFF
     - COEF
     - RW
     - not reset
     - coefficient window, below
   * - 0xC00 to 0xFFF
     -
     -
     -
     - unmapped

Fields
~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - COMMIT
     - Writing 1 copies every shadowed register to its active copy in one aclk cycle. Reads 0.
   * - SET_SELECT
     - Coefficient set for the blocks that reach the PPN afterwards. Not shadowed, and it takes effect without a commit.
   * - SET_IN_USE
     - Set of the block now at the PPN, or SET_SELECT when no block is there.
   * - CORE_IN_RESET
     - 1 while the register block sees the core in reset.
   * - ERR_MISSING
     - A slot inside a block had ``sb_valid`` low. Sticky, cleared by writing 1 or by a core reset.
   * - ERR_START
     - A start came inside a block. Sticky, cleared by writing 1 or by a core reset.
   * - ENABLE, FIRST, LAST
     - Group ``g`` covers subbands FIRST to LAST when ENABLE is 1. A group with FIRST above LAST is disabled.
   * - Weights
     - The pair that edge sharpening uses for the group's edges (INNER) and for the subbands just outside them (OUTER). 16384 is 1.0.

Writes honour the byte strobes on every register outside the coefficient window. Reads of shadowed registers return the shadow copy, and the active copies cannot be read. All settings, shadow and active, SET_SELECT and the low-half buffer of the coefficient window are reset by ``s_axi_aresetn`` alone.

A configuration after reset runs as follows. Set 0 is selected after reset, so set 1 is loaded first and selected with CTRL = 0x100, and set 0 may then be loaded. The shadowed registers are written next, and CTRL = 0x101 commits them and keeps set 1. Note that the weights reset to 0, so every enabled group needs its INNER and OUTER pairs written (16384 and 0 pass the edge unchanged).

Coefficient window
~~~~~~~~~~~~~~~~~~

The window holds both coefficient sets as 64 words of 64 bits each, written low half first.

.. list-table::
   :header-rows: 1

   * - Address bits
     - Meaning
   * - [11:10]
     - 2'b10
   * - [9]
     - set
   * - [8:3]
     - time index ``p`` (0 to 63)
   * - [2]
     - half, 0 for the low half {h[p+64], h[p]} and 1 for the high half {h[p+192], h[p+128]}
   * - [1:0]
     - ignored

Within a half, bits [15:0] hold the lower tap and bits [31:16] the higher one, each signed Q1.15.

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome
   * - Low half write, all strobes, set differs from SET_SELECT and SET_IN_USE
     - stored in the low-half buffer, OKAY, the macro is unchanged
   * - Low half write otherwise
     - SLVERR, the buffer is unchanged
   * - High half write, all strobes
     - the core writes {wdata, low-half buffer} to word {set, p} in a cycle in which the PPN does not read the macro, OKAY
   * - High half write refused by the core (set equals SET_SELECT or SET_IN_USE in that cycle)
     - SLVERR, nothing written
   * - High half write without all strobes
     - SLVERR, nothing written
   * - Read of either half, any set
     - the core reads word {set, p} in a cycle in which the PPN does not read, OKAY with the addressed half

The low-half buffer holds the last accepted low half, whatever its address, and a high-half write uses it as it is. After a refused low half the buffer still holds the previous one, so software must write the low half again before the high half. The buffer resets to 0. The macro is not reset, and a word that was never written reads the macro's power-up contents.


AXI transactions
----------------

The slave handles one transaction at a time and never has two in flight. It accepts a write only when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, and raises ``s_axi_awready`` and ``s_axi_wready`` together for one cycle. Responses are OKAY or SLVERR, and SLVERR read data are 0. A settings access completes in a few aclk cycles. A coefficient access waits for the core, which may take as long as the input traffic gives the PPN no gap.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A write (address and data) and a read presented in the same cycle while the slave is idle
     - The write goes first. The read is accepted after the write response has been taken.
   * - A write address without its data, and a read
     - The read is accepted. The write waits for its data and for the read to finish.
   * - Any request while a transaction is in flight
     - It waits until the response of the transaction in flight has been taken.
   * - A coefficient access and a PPN read of the coefficient macro in one cycle
     - The PPN reads. The access takes the first core cycle in which the PPN does not read. At 100% input load it waits for the first gap after the back-to-back run, and its response is delayed by as much.
   * - A coefficient read of the set that the PPN is using
     - Allowed. The read takes a gap cycle and returns the stored word.
   * - A coefficient write and a change of SET_SELECT
     - They cannot overlap, because a CTRL write is a separate transaction. A low half to the set that a block still uses after the change answers SLVERR until that block has left the PPN. A high half is checked in its macro cycle, which always lies in a gap, so it never writes a set that a block is using.
   * - COMMIT and a block start in the same cycle
     - The active settings change at one aclk edge. A block whose start is sampled at that edge or earlier uses the old settings, and a later one the new settings, each for the whole block. From the ports, a block that starts before the write is accepted uses the old settings, one that starts after the write response uses the new settings, and one in between uses either.
   * - A change of SET_SELECT and a block's first sample at the PPN (86 cycles after its start)
     - The same rule, with the block's PPN cycle in place of its start.
   * - COMMIT and SET_SELECT in one CTRL write
     - Both take effect at the same aclk edge.
   * - An error event and the W1C clear of the same bit
     - The event wins and the bit stays 1. The clear lasts one aclk cycle (two core cycles), and an event in either of them keeps the bit set.
   * - ``rst_n`` alone with a coefficient access in flight
     - Exactly one response. OKAY means the access was performed (a read returns the word). SLVERR means nothing was written and the read data are 0. The abandoned request is never performed later.
   * - ``rst_n`` alone with a settings access in flight
     - Not affected, OKAY.
   * - ``rst_n`` alone with blocks in flight
     - The blocks are lost and the output stops, possibly inside a block. Settings, SET_SELECT and both coefficient sets stay, and the next blocks are filtered as before the reset, with empty history.
   * - ``s_axi_aresetn`` alone with a transaction in flight
     - The transaction is dropped without a response. A coefficient write whose macro cycle has passed stays written, otherwise nothing is written.
   * - ``s_axi_aresetn`` alone with blocks in flight
     - Framing and latency do not change. Blocks that start during or after the reset give zero output until the block is configured again. The content of blocks that started before it is not specified, because they reach the PPN with SET_SELECT reset to 0.
   * - A coefficient access during a core reset
     - SLVERR, nothing done, read data 0. A low-half write is handled in the register block alone and follows its normal rule.
   * - A request presented in the first aclk cycle after ``s_axi_aresetn`` rises
     - The ready outputs stay low until the slave leaves reset (two aclk cycles), then the request is accepted and performed normally.
   * - A block start in the first cycle after ``rst_n`` rises
     - Ignored with the rest of its block, with no output and no error. A start from the second cycle after ``rst_n`` rises on is taken.
   * - A coefficient access in the first aclk cycles after ``rst_n`` rises
     - The outcome is free between SLVERR (nothing done) and OKAY (performed) until 4 aclk cycles after ``rst_n`` rises. An access accepted from then on is performed normally.

Resets at the ports
~~~~~~~~~~~~~~~~~~~

Both resets are synchronised by two flops of their own clock, and the port follows the synchronised reset. With ``rst_n`` presented low first in cycle ``a`` and high again first in cycle ``r``, the core is in reset from cycle ``a + 2`` to cycle ``r + 1``.

.. list-table::
   :header-rows: 1

   * - Port
     - During the reset
     - After the reset
   * - ``sb_*``
     - ignored from cycle ``a + 2`` to ``r + 1``, no block open
     - a block may start from cycle ``r + 2``
   * - ``td_*``
     - ``td_valid`` is 0 from cycle ``a + 3`` at the latest, and samples before that are correct
     - the first output block leaves 148 cycles after the first block start
   * - STATUS
     - CORE_IN_RESET reads 1 and the error bits read 0 from at most 3 aclk cycles after ``rst_n`` is first presented low
     - CORE_IN_RESET reads 0 again at most 4 aclk cycles after ``rst_n`` is first presented high
   * - ``s_axi_*``
     - with ``s_axi_aresetn`` presented low first in aclk cycle ``A``, the ready and valid outputs are 0 from aclk cycle ``A + 2`` until two aclk cycles after ``s_axi_aresetn`` rises
     - requests are accepted once the slave leaves reset, and every setting reads its reset value

In ``test_mode`` the synchronisers are bypassed and both resets act from the port directly.
