mykonos-sfb interface
=====================

The block has two data ports on ``clk``, a subband input on the west edge and a time-domain output on the east edge, and an AXI4-Lite slave on ``s_axi_aclk`` on the north edge. Clock, reset and scan pins are on the south edge. All ports are sampled and driven on rising edges. Cycle ``n`` ends at clk edge ``n``, and a value presented in cycle ``n`` is stable before that edge and sampled by it. Cycles and edges below count ``clk``, and every second clk edge is also an s_axi_aclk edge.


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
     - AXI reset, active low, may be asserted at any time and forces the ready and valid outputs low at once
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

A block is the cycle in which ``sb_valid`` and ``sb_start`` are high while no block is open, and the 63 cycles after it. Cycle ``k`` of the block carries subband ``k``, and the block's stream is ``sb_stream`` of its first cycle. A new block may start in the cycle after subband 63, so blocks can follow each other without a gap, on any mix of streams. The edge that samples a block's ``sb_start`` is its start edge.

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

The content of each output block is given by the specification and by ``model/sfb_model.py``. A block takes the active settings at its start edge and SET_SELECT 87 edges later, as the section on settings changes below gives exactly.


Register map
------------

All registers are 32 bits wide. Address bits [1:0] are ignored, so every access is to a whole aligned word. Bits not listed read 0 and ignore writes. ID and the read-only fields of STATUS ignore writes, and such a write answers OKAY. Reads of unmapped addresses return 0 with OKAY, and writes to them are ignored with OKAY.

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
     - one value for each revision, in the table of revision IDs below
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
     - 0x0000_0000, and 0x0000_4000 in ``compact_metal``
     - [15:0] self weight, [31:16] neighbour weight, signed Q2.14
   * - 0x024 + 8g
     - OUTER0 to OUTER3
     - RW, shadowed
     - 0x0000_0000, and 0x0000_4000 in ``compact_metal``
     - same layout as INNER
   * - 0x040
     - STREAM_MUTE (``mute`` only)
     - RW, not shadowed
     - 0x0000_0000
     - [7:0] MUTE, one bit for each stream index. Unmapped in every other revision
   * - 0x044 to 0x7FF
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

Revision IDs
~~~~~~~~~~~~

ID reads a fixed value in each revision, and revisions whose registers behave alike share it. A revision is identified by its whole ID, never by a single bit. The IDs are not feature flags. The ID of ``compact_metal`` skips 0x5346_4203, because a driver that tested bit 1 for STREAM_MUTE would have taken that value for a revision with the register.

.. list-table::
   :header-rows: 1

   * - Revision
     - ID
     - Register map
   * - ``base``
     - 0x5346_4201
     - as described here
   * - ``eco``
     - 0x5346_4201
     - as ``base``
   * - ``compact``
     - 0x5346_4201
     - as ``base``
   * - ``mute``
     - 0x5346_4202
     - adds STREAM_MUTE at 0x040
   * - ``compact_metal``
     - 0x5346_4205
     - INNER and OUTER reset to 0x0000_4000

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
     - Set of the block whose coefficients the PPN reads in this cycle, or SET_SELECT when the PPN reads none. A block's set shows at edges 88 to 151 of the block (edge 0 is its start edge), in a STATUS read or a low-half check at that edge.
   * - CORE_IN_RESET
     - 1 while the register block sees the core in reset.
   * - ERR_MISSING, ERR_START
     - ERR_MISSING is set when a slot inside a block had ``sb_valid`` low, and ERR_START when a start came inside a block. Both are sticky, cleared by writing 1 or by a core reset, and an AXI reset alone keeps them. A slot sampled at the pins at edge ``e`` shows in a read whose ``s_axi_rvalid`` rises at edge ``e + 2`` or later, and in no earlier one.
   * - ENABLE, FIRST, LAST
     - Group ``g`` covers subbands FIRST to LAST when ENABLE is 1. A group with FIRST above LAST is disabled.
   * - Weights
     - The pair that edge sharpening uses for the group's edges (INNER) and for the subbands just outside them (OUTER). 16384 is 1.0.
   * - MUTE
     - Revision ``mute`` only. Bit ``s`` mutes the output blocks of stream ``s``: a muted block has ``td_i`` and ``td_q`` at 0 on all 64 samples, and ``td_valid``, ``td_start``, ``td_stream``, the order of the blocks and the latency are unchanged. Not shadowed, and it takes effect without a commit. Written through byte lane 0. Stream muting, below, gives the edge at which a block takes its bit.

Writes honour the byte strobes on every register outside the coefficient window, field by field (COMMIT and ERR_* need their own byte lane). Reads of shadowed registers return the shadow copy, and the active copies cannot be read. All settings, shadow and active, SET_SELECT and the low-half buffer of the coefficient window are reset by ``s_axi_aresetn`` alone.

A configuration after reset runs as follows. Set 0 is selected after reset, so set 1 is loaded first and selected with CTRL = 0x100, and set 0 may then be loaded. The shadowed registers are written next, and CTRL = 0x101 commits them and keeps set 1. Note that the weights reset to 0 in every revision but ``compact_metal``, so every enabled group needs its INNER and OUTER pairs written (16384 and 0 pass the edge unchanged).

In ``compact_metal`` INNER and OUTER reset to 0x0000_4000 (self weight 16384, neighbour weight 0) in the shadow and in the active copy. An enabled group whose weights were never written therefore passes its edges unchanged, and after an AXI reset software writes only the pairs that it wants to differ from 1.0 instead of all eight registers. The reset is that of ``s_axi_aresetn``, as for every setting, and a core reset alone keeps the weights as written. The active weights are not seen at the outputs before the next commit, because every group resets disabled and a commit copies every shadowed register.

Coefficient window
~~~~~~~~~~~~~~~~~~

The window holds both coefficient sets as 64 words of 64 bits each, written low half first. It has four taps for each time index, which is the built configuration ``OVERLAP = 4``.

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
   * - Low half write, all strobes, set differs from both SET_SELECT and SET_IN_USE
     - stored in the low-half buffer, OKAY, the macro is unchanged
   * - Low half write otherwise
     - SLVERR, the buffer is unchanged
   * - High half write, all strobes, set differs from SET_SELECT in its macro cycle
     - the core writes {wdata, low-half buffer} to word {set, p} in a cycle in which the PPN does not read the macro, OKAY
   * - High half write, all strobes, set equals SET_SELECT in its macro cycle
     - SLVERR, nothing written
   * - High half write without all strobes
     - SLVERR, nothing written
   * - Read of either half, any set
     - the core reads word {set, p} in a cycle in which the PPN does not read, OKAY with the addressed half

The low half is checked against SET_SELECT and SET_IN_USE at the edge at which its ``s_axi_bvalid`` rises. The high half is checked against SET_SELECT alone, because its macro cycle has no PPN read, and SET_IN_USE equals SET_SELECT in every such cycle. The in-use rule therefore acts on the low half only. A high half can never write a set that a block is reading, because the PPN reads every block in 64 consecutive cycles and the write waits for a cycle outside them.

The low-half buffer holds the last accepted low half, whatever its address, and a high-half write uses it as it is. After a refused low half the buffer still holds the previous one, so software must write the low half again before the high half. The buffer resets to 0. The macro is not reset, and a word that was never written reads the macro's power-up contents.


AXI transactions
----------------

The slave handles one transaction at a time and never has two in flight. It accepts a write only when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, and raises ``s_axi_awready`` and ``s_axi_wready`` together for one aclk cycle. Every ready and valid output comes from a flop gated by ``s_axi_aresetn``, so each handshake costs one aclk cycle more than a combinational slave would need. With ``A`` the first aclk edge that samples ``s_axi_aresetn`` low and ``R`` the first that samples it high, all five outputs are 0 in every cycle in which ``s_axi_aresetn`` is low, from the moment it falls, and stay 0 up to edge ``R + 4``, the first at which the slave samples a request again.

A request is offered at the first aclk edge that samples it (both write valids, or ``s_axi_arvalid``). With the slave idle at the offer edge ``o``, the timing is as follows, in core edges.

.. list-table::
   :header-rows: 1

   * - Access
     - Ready high
     - Address handshake at
     - Response valid from
   * - Register read or write, low-half write, high-half write without all strobes
     - after ``o`` until ``o + 2``
     - ``o + 2``
     - ``o + 4``
   * - High-half write
     - after ``o`` until ``o + 2``
     - ``o + 2``
     - ``o + 8`` at the earliest, ``o + 6`` when a core reset answers SLVERR
   * - Coefficient read
     - after ``o`` until ``o + 2``
     - ``o + 2``
     - ``o + 10`` at the earliest, ``o + 6`` when a core reset answers SLVERR

A coefficient access waits for the core, which may take as long as the input traffic gives the PPN no gap. After the response handshake the slave samples the next request at the following aclk edge.

Responses are OKAY or SLVERR. ``s_axi_rdata`` is not reset and holds the value of the last read. A read that an AXI reset drops may leave its data there. It is 0 after a read of an unmapped address and after a coefficient read that a core reset turns into SLVERR.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A write (address and data) and a read presented in the same cycle while the slave is idle
     - The write goes first, here and at every later edge at which the slave is idle, so the read waits as long as the master presents a new write at each of them.
   * - A write address without its data, and a read
     - The read is accepted. The write waits for its data and for the read to finish.
   * - Any request while a transaction is in flight
     - It waits until the response of the transaction in flight has been taken.
   * - A coefficient access and a PPN read of the coefficient macro in one cycle
     - The PPN reads. The access takes the first core cycle in which the PPN does not read. At 100% input load it waits for the first gap after the back-to-back run, and its response is delayed by as much.
   * - A coefficient read of the set that the PPN is using
     - Allowed. The read takes a gap cycle and returns the stored word.
   * - A coefficient write and a change of SET_SELECT
     - They cannot overlap, because a CTRL write is a separate transaction. After the change, a low half to the old set answers SLVERR while a block still reads that set. A high half to it is written in the next gap.
   * - A settings write and a block start or PPN cycle
     - As the table of settings changes below gives.
   * - COMMIT and SET_SELECT in one CTRL write
     - Both take effect at the same aclk edge.
   * - An error event and the W1C clear of the same bit
     - The clear acts at one clk edge only, the first after the edge at which ``s_axi_bvalid`` of the STATUS write rises. An event whose slot is sampled at the pins at that bvalid edge or later keeps the bit set, and one sampled earlier is cleared.
   * - ``rst_n`` alone with a coefficient access in flight
     - Exactly one response. OKAY means the access was performed (a read returns the word). SLVERR means nothing was written and the read data are 0. The abandoned request is never performed later.
   * - ``rst_n`` alone with a settings access in flight
     - Not affected, OKAY.
   * - ``rst_n`` alone with blocks in flight
     - The blocks are lost and the output stops, possibly inside a block. Settings, SET_SELECT and both coefficient sets stay, and the next blocks are filtered as before the reset, with empty history.
   * - A coefficient access during a core reset
     - SLVERR, nothing done, read data 0. A low-half write is handled in the register block alone and follows its normal rule.
   * - A coefficient access presented or answered during ``rst_n`` low or within 24 cycles after the first clk edge that samples ``rst_n`` high
     - The outcome is free between SLVERR (nothing done) and OKAY (performed). The RTL answers SLVERR only when the register block sees CORE_IN_RESET before the access is done, and CORE_IN_RESET clears after the fourth edge that samples ``rst_n`` high.
   * - A block start at the first or second clk edge that samples ``rst_n`` high
     - Ignored with the rest of its block, with no output and no error.
   * - A block start at the third clk edge that samples ``rst_n`` high (the first cycle after the core reset)
     - Taken as a normal block.
   * - ``s_axi_aresetn`` alone with a transaction in flight
     - A transaction whose handshake came before ``A`` is dropped without a response. A register write whose handshake edge is ``A - 2`` is still performed at ``A``, the edge at which its ``s_axi_bvalid`` would rise, so a W1C clear there stays performed. A coefficient access is abandoned at ``A``, so a coefficient write whose macro cycle has passed stays written, otherwise nothing is written.
   * - ``s_axi_aresetn`` alone and the error flags
     - ERR_MISSING and ERR_START keep their value, and STATUS shows them once the slave leaves reset.
   * - ``s_axi_aresetn`` alone with blocks in flight
     - Framing and latency do not change. The settings and the clear bits follow the table below. Blocks that start before the defaults are active have unspecified content, because they may reach the PPN with SET_SELECT reset to 0.
   * - A request whose handshake edge samples ``s_axi_aresetn`` low
     - Not transferred, because its ready is 0 at that edge, and it has no effect. For example, a W1C of STATUS whose ready rose after its offer edge ``o`` and whose edge ``o + 2`` samples the reset leaves ERR_MISSING set.
   * - A request presented while the AXI domain leaves reset
     - The slave samples requests again from edge ``R + 4``, the third aclk edge that samples ``s_axi_aresetn`` high, and a request there is performed normally.

Settings changes
~~~~~~~~~~~~~~~~

Every write outside the coefficient window takes effect at the aclk edge at which its ``s_axi_bvalid`` rises (``o + 4`` with the slave idle). A value that changes at an edge is seen as the old value by a block that samples it at that same edge. A block uses one side of every change for all its samples. Edge 0 below is the block's start edge, and ``A`` and ``R`` are as in AXI transactions above. The edges are exact.

.. list-table::
   :header-rows: 1

   * - Change
     - Sampled for a block at
     - The block uses the new value when
   * - COMMIT
     - edge 0, by the ingress
     - bvalid rises before edge 0. A commit whose edge is edge 0 gives the old settings.
   * - SET_SELECT
     - edge 87, by the PPN
     - bvalid rises at edge 86 or earlier
   * - AXI reset, settings to defaults
     - edge 0
     - edge 0 is ``A + 5`` or later (the defaults are active after ``A + 4``)
   * - AXI reset, SET_SELECT to set 0
     - edge 87
     - edge 87 is ``A + 5`` or later
   * - AXI reset, clear bit
     - the cycle after edge 0, by the ingress
     - edge 0 lies from ``A + 3`` to ``R + 2``, or the block is its stream's first to start after ``R + 2``

A block that carries the clear bit sees no history from before it, so every block that starts from ``A + 5`` on gives zero output until the block is configured again.

Resets at the ports
~~~~~~~~~~~~~~~~~~~

Both resets are synchronised by two flops of their own clock, and each port follows its synchronised reset. The AXI ready and valid outputs are also gated by the ``s_axi_aresetn`` pin itself. With ``a`` the first clk edge that samples ``rst_n`` low and ``r`` the first that samples it high, the core is in reset in the cycles after edge ``a + 1`` up to edge ``r + 1``.

.. list-table::
   :header-rows: 1

   * - Port
     - During the reset
     - After the reset
   * - ``sb_*``
     - ignored at edges ``a + 2`` to ``r + 1``, no block open
     - a block may start at edge ``r + 2``
   * - ``td_*``
     - ``td_valid`` is 0 after edge ``a + 2`` at the latest, and samples before that are correct
     - the first output block leaves 148 cycles after the first block start
   * - STATUS
     - a read whose ``s_axi_rvalid`` rises at edge ``a + 3`` or later reads the error bits 0, and CORE_IN_RESET 1 up to edge ``r + 3``
     - a read whose ``s_axi_rvalid`` rises at edge ``r + 4`` or later reads CORE_IN_RESET 0
   * - ``s_axi_*``
     - with ``A`` and ``R`` as in AXI transactions above, the ready and valid outputs are 0 in every cycle in which ``s_axi_aresetn`` is low, from its fall, and up to edge ``R + 4``
     - requests are sampled from edge ``R + 4``, every setting reads its reset value, and STATUS keeps the error bits

In ``test_mode`` the synchronisers are bypassed and both resets act from the port directly.

Stream muting
~~~~~~~~~~~~~

Revision ``mute`` adds STREAM_MUTE at 0x040, and ID reads 0x5346_4202 there, so that software can tell whether the register exists. In every other revision 0x040 is unmapped, and its ID is the one in the table of revision IDs.

Muting gates the output only. The ingress, the sharpening, the IDFT, the bank history and the PPN run on, so the first block after a stream is unmuted equals the output that the model gives for the same input without any mute. A block is muted whole or not at all.

Each output block takes its stream's bit once, at edge 146 of the block, the edge before the one at which ``td_start`` rises (edge 0 is the block's start edge, as in the settings changes above, and ``td_start`` is high in cycle 148). It is taken from the commutator's read side, which knows the stream of the next block one cycle before its first sample reaches the output registers, and held in the egress for the block's 64 samples. A write to STREAM_MUTE takes effect at the aclk edge at which its ``s_axi_bvalid`` rises, like every other write, so a block uses the new value when that edge is edge 145 or earlier, and the old value when it is edge 146 or later.

An AXI reset clears MUTE at edge ``A + 4``, with the other settings, and leaves a block that took its bit at edge ``A + 4`` or earlier as it was. Blocks that started by edge ``A + 4`` still carry the old settings, and they take their bits up to edge ``A + 150``. So that none of them transmits on a stream that was muted, muting is sticky from edge ``A + 4`` to edge ``R + 151`` (the reset and the 148 cycles after it): a block whose edge 146 lies in that span is muted when its stream's bit was 1 at any edge from ``A + 3`` to its edge 146, both included, as the core sampled the bit there. A core reset ends the span at its first edge (``a + 2``), unless the core sees the AXI domain in reset at that edge (``axi_in_reset``, from edge ``A + 4`` to ``R + 3``); then the span goes on, and its memory starts again from the bit as sampled at edge ``r + 1``. The blocks of a core reset are lost, so this shows only in blocks that start after it. A block that starts after edge ``A + 4`` gives zero output until the block is configured again, so being muted by the span changes none of its samples. A core reset alone leaves MUTE as it is.

.. list-table::
   :header-rows: 1

   * - Change
     - Sampled for a block at
     - The block uses the new value when
   * - STREAM_MUTE
     - edge 146, by the egress
     - bvalid rises at edge 145 or earlier
   * - AXI reset, MUTE to 0
     - edge 146
     - edge 146 is ``R + 152`` or later; from ``A + 4`` to ``R + 151`` muting is sticky, as above
