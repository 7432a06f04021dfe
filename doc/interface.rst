====================
TIZNIT-NLC interface
====================

This document gives what is seen at the ports and registers of ``tiznit_nlc``,
cycle by cycle, so that the block can be verified from it. Function and
internal timing are in the specification (doc/specification.rst), whose
conventions apply: a signal at the pins in cycle ``n`` is sampled at rising
edge ``n``.

Ports
=====

Position ``i`` (0 to 7) is sub-ADC ``i``. Buses pack positions from bit 0
upward. No interface has a ready, because the ADC cannot stall.

====== ================== ===== ==== ========================================= ==================================
Edge   Port               Width Dir  Meaning                                   Timing in mode ``func``
====== ================== ===== ==== ========================================= ==================================
West   ``raw_s1``         40    in   stage-1 code, signed, bits [5i+4:5i]      ``clk``, input delay 376 ps (40%)
West   ``raw_s2``         56    in   stage-2 code, signed, bits [7i+6:7i]      as ``raw_s1``
West   ``raw_valid``      8     in   position i carries a sample               as ``raw_s1``
East   ``smp_data``       64    out  corrected sample, signed, bits [8i+7:8i]  ``clk``, output delay 612 ps (65%)
East   ``smp_valid``      8     out  position i carries a sample               as ``smp_data``
East   ``err_data``       48    in   slicer error ``d - y``, signed,           ``clk``, input delay 612 ps (65%)
                                     bits [6i+5:6i] (``y - d`` with
                                     ``invert_error`` set)
East   ``err_valid``      8     in   position i carries an error               as ``err_data``
North  ``clk``            1     in   core clock, 941.176 ps
North  ``axi_clk``        1     in   AXI clock, ``clk`` divided by two,
                                     rising edges aligned
North  ``rst_n``          1     in   core reset, low active, asynchronous      bounded by ``set_max_delay``
North  ``axi_rst_n``      1     in   AXI reset, low active, sampled at         as ``s_axi_*``
                                     ``axi_clk``
North  ``s_axi_*``        106   both AXI4-Lite slave, 12-bit address,          ``axi_clk``, input and output
                                     32-bit data, ``wstrb``, no ``prot``       delay 941 ps (50%)
South  ``scan_en``        1     in   scan shift enable, 0 in function          mode ``shift``
South  ``scan_in``        10    in   scan chain inputs                         mode ``shift``
South  ``scan_out``       10    out  scan chain outputs                        mode ``shift``
====== ================== ===== ==== ========================================= ==================================

The delays in ps are those of the 1.0625 GHz grade (releases 1.0 to 1.3, 2.0
and 2.0.1). Releases 1.4 and 2.1, the 1.125 GHz grade, keep the same ports and
shares:
``clk`` is 888.889 ps, the west inputs take 355.6 ps, the east inputs and
outputs 577.8 ps and AXI4-Lite 888.9 ps, and ``rst_n`` is bounded by
888.9 ps (specification, sections Release 1.4 and Release 2.1).

``err_data`` carries the decision minus the equalizer's input, and with
``invert_error`` at 0 a positive error says that the corrected sample was below
the decision. An equalizer that delivers the opposite sign (``y - d``) is served
by setting ``invert_error`` in CONTROL, which reverses the direction of every
update (specification, section Adaptation).

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 5 fF.
``scan_en`` must be 0 in function mode. In the RTL the scan chains are not yet
stitched: ``scan_in`` is unused and ``scan_out`` is 0. In function mode the
value of ``scan_out`` is not defined, because in the layout each bit shows the
last flop of its chain. The layout stitches them
after placement, through the flops behind one clock gate at a time. Chain ``c``
runs from ``scan_in[c]`` to ``scan_out[c]``. The ten chains hold 559 or 560
flops each. Chain 9 ends on the 176 flops of ``axi_clk``, which it enters from
a ``clk`` flop, so both clocks run in shift. Each
flop passes on the inverse of its scan input, because the scan flops have only
an inverting output. ``scan_in`` and
``scan_out`` are timed on ``clk`` in both modes, with half of its period
outside the block. In mode ``shift`` both clocks run at 5 ns with rising edges
aligned, and every other port keeps the share of its clock's period that it has
in mode ``func``. ``rst_n`` is bounded by one ``clk`` period of function mode
(941 ps) from the pin in both modes.

Data interfaces
===============

A sample whose codes are at the west pins in cycle ``k`` with
``raw_valid[i]`` high leaves on the east pins in cycle ``k + 6`` with
``smp_valid[i]`` high. While ``smp_valid[i]`` is low, ``smp_data`` holds the
last valid sample of that position. The error for the sample that left in
cycle ``k + 6`` must arrive in cycle ``k + 6 + D``, with ``D`` the value of
DELAY. Errors that arrive at other times are paired with whatever sample the
latency names, and errors for samples that were not valid make no update.

Registers
=========

Addresses are byte addresses. Bits [1:0] of ``awaddr`` and ``araddr`` are
ignored. Every register is 32 bits, and unlisted bits read 0. A write honours
``wstrb`` byte by byte, then a field that holds more than its largest value is
stored as that largest value. Registers on ``axi_clk`` are accessible in every
state of the core. An access to a core resource, on ``clk``, answers SLVERR if
the core is in reset at ``a0`` or at the ``clk`` edge after it.

========================= ============ ====== ============ ===========================================
Address                   Name         Access Clock        Reset
========================= ============ ====== ============ ===========================================
``0x000``                 ID           RO     ``axi_clk``  ``0x4E4C_1200 + UPDATE_LANES`` (``0x4E4C_1204``)
``0x004``                 CONTROL      RW     ``axi_clk``  0
``0x008``                 DELAY        RW     ``axi_clk``  0
``0x00C``                 WINDOW       RW     ``axi_clk``  10
``0x010``                 STEP_ACQUIRE RW     ``axi_clk``  14 in every field (``0x1CE7_39CE``)
``0x014``                 STEP_TRACK   RW     ``axi_clk``  8 in every field (``0x1084_2108``)
``0x018``                 STATUS       RO     ``axi_clk``  see below
``0x100 + 0x20*k + 4*j``  ACC          RW     ``clk``      ``0x4000_0000`` for ``j`` = 1 and 2, else 0
``0x200 + 4*k``           MONITOR      RO     ``clk``      0
========================= ============ ====== ============ ===========================================

``k`` is the sub-ADC (0 to 7) and ``j`` the term (0 to 5). The addresses
``0x118 + 0x20*k`` and ``0x11C + 0x20*k`` are unmapped. Updates can land
between two reads of ACC. To read a sub-ADC's six terms from one instant, set
the mode to freeze first.

======== ========= ==================================================================
Register Bits      Field
======== ========= ==================================================================
ID       [7:0]     ``UPDATE_LANES``
ID       [15:8]    revision of the function, ``0x12`` (1.2)
ID       [31:16]   ``0x4E4C``
CONTROL  [1:0]     mode: 0 freeze, 1 acquire, 2 track; 3 is stored and acts as freeze
CONTROL  [6:4]     ``track_div``, 0 to 7
CONTROL  [8]       ``invert_error``: 1 reverses the direction of every update
DELAY    [7:0]     decision latency ``D``, 0 to 252
WINDOW   [3:0]     monitor window ``W``: 2^W errors
STEP_*   [5j+4:5j] step of term ``j``, 0 to 23
STATUS   [0]       the core is in reset
STATUS   [1]       the delay line is filled: an error that arrives now would be usable
STATUS   [2]       ``saturated``: an update has limited an accumulator since the last read of STATUS
STATUS   [15:8]    bit ``8 + i`` toggles each time MONITOR[i] is posted
ACC      [31:0]    accumulator of term ``j`` of sub-ADC ``k``; its top 12 bits are ``cj``
MONITOR  [25:0]    sum of ``e * e`` over the last complete window of sub-ADC ``k``
======== ========= ==================================================================

``invert_error`` is new in release 1.1. Release 1.0 ignores CONTROL bit 8 and
reads it as 0. Release 1.1 behaves as release 1.0 for as long as
``invert_error`` is 0, so software written for release 1.0 must write bit 8 as
0. Set ``invert_error`` in freeze, or in the same write that sets the mode
(strobes of bytes 0 and 1 together): otherwise the updates decided between two
separate writes use the old polarity with the new mode.

The revision field, ID bits [15:8], is new in release 1.2 and reads ``0x12``.
Releases 1.0 and 1.1 read 0 there, and software takes 0 as a release before
1.2. Those two can be told apart only by writing CONTROL bit 8 in freeze,
reading it back and writing it to 0 again. STATUS bit 2 is new in release 1.2
and reads 0 in the earlier releases. Software must decode ID and STATUS field
by field: the block is recognized by ID bits [31:16] alone, and a test of a
whole word, such as ``ID == 0x4E4C_0004`` or a wait for ``STATUS[7:0] == 2``,
fails on release 1.2 and must be changed.

Releases 1.3 to 2.1 have release 1.2's function and read the same ID,
``0x4E4C_1204``, so software cannot tell them apart by ID or by any other
register.

STATUS reads the core's flags directly, so it answers in every state. The value
returned with ``rvalid`` at edge ``a1`` is that of cycle ``a1``: bit 0 tells
whether the core is in reset at edge ``a1``, bit 1 whether an error sampled at
edge ``a1`` would be usable, bit 2 whether an update written at a ``clk`` edge
up to ``a1 - 2`` (counted in ``clk`` edges) was limited by ``sat32`` since the
flag was last cleared, and bits [15:8] give the toggles of all posts up to edge
``a1 - 1``. If the core is in reset at edge ``a1``, STATUS reads
``0x0000_0001``.

``saturated`` is a core flag. It is set at the ``clk`` edge after an update
writes an accumulator that ``sat32`` limited at either bound (edge ``n + 4`` for
an error sampled at edge ``n``, specification, section Saturation flag). A read
of STATUS accepted at ``a0`` returns the flag of cycle ``a1``, which holds the
limits written up to edge ``a1 - 2``, and clears it at edge ``a1``. A limit
written at edge ``a1 - 1`` sets it again at ``a1`` (set wins) and is returned by
the next read. Every read of STATUS clears the flag, also one whose response an
AXI reset drops at ``a1`` or later, so every reader of STATUS must keep bit 2 of
each value that it reads. A core reset clears the flag at every edge in reset.
A write of STATUS, a read of any other register and an AXI reset leave it as it
is.

AXI4-Lite protocol
==================

The slave handles one access at a time. Its readies are registered and rise
only after it has seen the matching valids, so no output depends on an input
in the same cycle. Times below are ``axi_clk`` edges.

Write:

1. At an edge where the slave is idle and both ``awvalid`` and ``wvalid`` are
   high, it raises ``awready`` and ``wready``.
2. At the next edge ``a0`` the handshake completes (``awvalid``, ``wvalid`` and
   both readies high). Address, data and strobes are taken, the readies fall,
   and the write happens: an AXI register loads at ``a0``, and a core resource
   is written at the first ``clk`` edge after ``a0``. If either valid fell
   before ``a0`` (a protocol error) the readies fall, nothing happens, and the
   slave is idle in the cycle after ``a0``.
3. At the next edge ``a1``, ``bvalid`` rises with ``bresp``.
4. ``bvalid`` falls at the first edge at which it is high with ``bready`` high,
   and the slave is idle in the cycle after that edge, so that step 1 can
   happen at the following edge.

Read: as for a write, with ``arvalid`` and ``arready``. ``rvalid`` rises at
``a1`` with ``rdata`` and ``rresp``. An AXI register is read as it stands after
``a0``. A core resource is read by the core at the first ``clk`` edge after
``a0`` into a holding register, with its value from before that edge.

If the slave is idle and both a write (``awvalid`` and ``wvalid``) and a read
(``arvalid``) are waiting, the write is taken first. ``rdata`` changes only with
a read response, and is 0 with a read's SLVERR. ``bresp`` and ``rresp`` keep
their values between responses. An AXI reset sets all three to 0.

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Access
     - Response
     - Effect
   * - read or write of an AXI register
     - OKAY
     - as the register describes
   * - write of ID or STATUS
     - OKAY
     - none
   * - read of ACC or MONITOR, core running
     - OKAY
     - holding register
   * - write of ACC, core running
     - OKAY
     - written at the ``clk`` edge after ``a0``
   * - write of MONITOR, core running
     - OKAY
     - none
   * - any access to ACC or MONITOR with the core in reset at ``a0`` or at the ``clk`` edge after it
     - SLVERR
     - none, ``rdata`` 0
   * - unmapped address
     - SLVERR
     - none, ``rdata`` 0

Collisions
==========

Each case below names its outcome, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - AXI write of ``acc[k][j]`` and an LMS update of ``acc[k][j]`` at the same ``clk`` edge
     - The AXI write wins: the accumulator takes the written bytes over its value before the edge, and the update of that term is lost. The other five terms of the update take effect.
   * - AXI read of ``acc[k][j]`` and an update of it at the same edge
     - The read returns the value from before the update.
   * - AXI write of one byte of an accumulator
     - The other three bytes keep their value from before the edge of the write, without any update made at that edge.
   * - Write to DELAY while samples flow
     - Clear event at the two ``clk`` edges after ``a0``: errors become usable again once ``k >= c + 2``.
   * - Write to CONTROL while samples flow
     - Errors decided at or after the first ``clk`` edge after ``a0`` use the new mode, ``track_div`` and ``invert_error``. Updates granted before that edge keep the sign that they were granted with.
   * - Write to STEP_* while samples flow
     - Increments formed at or after the first ``clk`` edge after ``a0`` use the new steps.
   * - Write to WINDOW
     - Every monitor window restarts at the two ``clk`` edges after ``a0``. Posted results stay.
   * - Read of MONITOR racing a post
     - The holding register takes the value from before the edge.
   * - LMS update of ``acc[k][j]`` limited by ``sat32`` at the same ``clk`` edge as an AXI write of ``acc[k][j]``
     - The AXI write takes the accumulator, and the limit sets ``saturated`` all the same.
   * - Limit written at edge ``a1 - 1`` of a read of STATUS
     - The read returns the flag of cycle ``a1``, which does not yet hold that limit. The flag is set at ``a1`` (set wins) and the next read returns 1.
   * - Limit written at edge ``a1`` or later
     - Set after the clear, returned by the next read.
   * - Limits written at edges ``a0 - 1`` and ``a0`` of a read of STATUS, none at ``a1 - 1``
     - The read returns 1, and the flag is clear after ``a1``.
   * - Read of STATUS with the core in reset at ``a1``, the flag set before the reset
     - ``0x0000_0001``. Bit 2 reads 0 whenever bit 0 reads 1, and the flag is cleared at every edge in reset.
   * - Read of STATUS with the core leaving reset between ``a0`` and ``a1``
     - Bit 2 is 0, because the first update after a core reset is written three edges after the core leaves reset at the earliest.
   * - AXI reset before ``a0`` of a read of STATUS
     - No handshake, ``saturated`` keeps its value.
   * - AXI reset at ``a1`` of a read of STATUS, or while its response waits
     - ``rvalid`` falls or does not rise, and the flag stays cleared: the limits that it held are lost.
   * - Change of the mode to freeze, or AXI reset, while updates are in flight
     - The updates granted before take effect, and a limited one sets the flag up to the third ``clk`` edge after ``a0`` or the reset edge.
   * - Access to a core resource with the core in reset at ``a0``
     - SLVERR, no effect.
   * - Core reset asserted (core in reset at the ``clk`` edge after ``a0``) during a core access
     - The core does not act, the response is SLVERR.
   * - Core reset that begins after the ``clk`` edge after ``a0`` of a core access
     - The core serves it, the response is OKAY, and a read returns the value from before that edge.
   * - Core reset released while a core access waits
     - The access is served only if the core is out of reset at ``a0`` and at the ``clk`` edge after it.
   * - AXI reset during an access, at ``a0``
     - The reset wins: no handshake, no effect.
   * - AXI reset at ``a1`` or while a response waits
     - ``bvalid`` and ``rvalid`` fall at that edge. A core write that was performed keeps its effect.
   * - AXI reset alone
     - The registers return to reset values (mode freeze, ``invert_error`` 0, DELAY 0), a clear event and a restart of the windows. ``saturated`` keeps its value. Updates granted at or before the reset edge complete with the mode and ``invert_error`` that they were granted with and the steps held in cycle ``n + 2``.
   * - Core reset alone
     - The AXI registers keep their values. ``saturated`` is cleared.
   * - Both resets together
     - Each domain resets as alone.

The first access after a reset ends is served normally: after a core reset,
an access accepted at ``a0`` is served if the core is out of reset at ``a0``
and at the ``clk`` edge after it. After an AXI reset, the slave can raise a ready at
the first edge at which ``axi_rst_n`` is sampled high.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 4 ``clk`` cycles, both clocks running
     - the synchronizer must hold the core in reset across an ``axi_clk`` edge, so that the AXI side clears its half of the toggle
   * - ``axi_rst_n``
     - 1 ``axi_clk`` cycle, sampled low at one rising edge
     - every AXI flop resets at that edge

After ``rst_n`` rises, the core leaves reset at the second or third ``clk``
edge. After ``axi_rst_n`` rises, the AXI domain runs from the first edge at
which it is sampled high.

At power-up both resets are held low, each for at least its minimum length,
and they may be released in either order.
