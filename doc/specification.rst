Betimes-PPE specification
=========================

Betimes-PPE is the upstream transmit path of a 64-line V.92 modem. For each line it takes blocks
of data bits from the datapump sequencer, maps each block to 12 symbols of four candidate levels,
runs a reduced-state Viterbi search for the candidate sequence of least transmit power through the
line's precoder and prefilter, filters the committed symbols into 16-bit linear samples, and hands
them to the codec highway one request at a time. The host configures each call over AXI4-Lite.

One layout serves two grades of the core clock, 120 MHz and the requirements' 108 MHz, with the
same function at both. This document is the plan of record for the RTL, the reference model and
the testbench. What is seen at the ports and registers is specified in *Betimes-PPE interface*.
Where this document departs from the architecture, it says why.

Names and parameters
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Top module
     - ``ppe``, one flat level
   * - Core clock
     - ``clk``, 120 MHz or 108 MHz by grade (see Grades)
   * - Host clock
     - ``axi_clk``, ``clk`` divided by two outside the block, rising edges on every other rising
       edge of ``clk``
   * - Resets
     - ``rst_n`` (core domain) and ``axi_rst_n`` (host domain), active low
   * - Sizing parameter
     - ``N_STATES``, 8, 12 or 16 (planned 16, set to 12 by the first synthesis), one survivor
       unit per state
   * - Lines
     - 64, numbered 0 to 63
   * - Block
     - 12 symbols of one line, numbered n = 0 to 11 in transmit order

Number formats
--------------

Every datapath value is a two's complement integer. Coefficients are 16-bit codes with 14
fractional bits, so a code c stands for c / 2^14 (range -2 to +2).

.. list-table::
   :header-rows: 1

   * - Value
     - Width
     - Rule
   * - Level u (mu-law expanded)
     - 16-bit signed
     - from the table below, at most 32124 in magnitude
   * - Precoder coefficient b(k), k = 1..16
     - 16-bit signed, Q2.14
     - written by the host
   * - Prefilter coefficient g(k), k = 0..47
     - 16-bit signed, Q2.14
     - written by the host
   * - Precoder sum P
     - exact, at most 37 bits
     - P = sum of b(k)·y(n-k), k = 1..16
   * - Feedback fb
     - exact, at most 23 bits
     - fb = (P + 8192) >> 14, an arithmetic shift (rounds half up)
   * - Precoder output y
     - 16-bit signed
     - y = sat16(u - fb); the difference is formed exactly before saturation
   * - Prefilter sum F
     - exact, at most 39 bits
     - F = sum of g(k)·y(n-k), k = 0..47
   * - Prefilter output z
     - 16-bit signed
     - z = sat16((F + 8192) >> 14)
   * - Branch cost e
     - 31-bit unsigned
     - e = z·z
   * - Path metric
     - 36-bit unsigned
     - additions saturate at 2^36 - 1

sat16(x) clamps x to the range -32768 to 32767. A value is *saturated* when sat16 changed it.

Mapper
------

Each line's constellation is a 128-bit mask in the constellation memory (CM). Bit m of the mask
enables the mu-law magnitude code m (0 to 127), whose linear level is

    L(m) = ((((m mod 16) << 3) + 132) << (m >> 4)) - 132

so L(0) = 0 and L(127) = 32124. Let P be the number of bits set in the mask and M = P >> 1 (an odd
P leaves the largest level unused). The enabled codes, sorted in ascending order, are m_0 < m_1 <
... < m_(P-1). The 4M signed points, in ascending value, are

    point(i) = -L(m_(2M-1-i))   for i = 0 .. 2M-1
    point(i) = +L(m_(i-2M))     for i = 2M .. 4M-1

and point i belongs to equivalence class i mod M. Digit d selects class d, whose four candidates in
ascending order are c = 0..3:

    u(c) = point(d + c·M)

that is -L(m_(2M-1-d)), -L(m_(M-1-d)), +L(m_d) and +L(m_(M+d)).

A block of input carries 90 data bits (see Input below). The line's K register (0 to 127, of which
0 to 72 are legal) says how many are used. The integer N is formed from data bits 0 to K-1, bit 0
least significant, and is converted to 12 base-M digits with the least significant digit first:
d_0 = N mod M, N_1 = N div M, d_1 = N_1 mod M, and so on to d_11. Digit d_n drives symbol n.

The block is a configuration error, is discarded and sets the line's configuration-error flag when
any of these holds:

- M < 4 (fewer than 8 levels in the mask);
- K > 72;
- mask bit 0 is set, because +0 and -0 both expand to linear 0 and would fall into two classes
  (a second review of the plan showed that digits 0 and M-1 could then send the same level);
- the quotient left after the 12th division is not zero (N >= M^12).

The software rule 2^K <= M^12 guarantees that the last case never happens. Because bit 0 is never
enabled, at most 127 codes are, so M is at most 63 and the digits fit in 6 bits. With M = 63 the
software rule allows K up to 71 (63^12 is about 2^71.7). K = 72 passes the K check, and such a
block is accepted exactly when N < M^12.

Search
------

Trellis
~~~~~~~

The search has N_STATES states, one survivor unit each. From state s, candidate c leads to state
(4·s + c) mod N_STATES. Each state t therefore has exactly four predecessors, the states p with
(4·p) mod N_STATES = t - (t mod 4), and every predecessor reaches t with the same candidate
c = t mod 4.

Per-survivor state
~~~~~~~~~~~~~~~~~~

Survivor s holds its path as y_new(s), the newest precoder output of its path, and a window W(s) of
the 47 samples before it (W(s)[0] newest), and a 36-bit metric M(s).

Block start
~~~~~~~~~~~

The line's history y(-1) .. y(-48) (the newest 48 committed samples, y(-1) newest) and the
committed end state w0 are read from memory. Every survivor loads y_new = y(-1) and W =
y(-2) .. y(-48). M(w0) = 0 and every other state starts at 2^35, which is above any real block
metric (12·2^30 < 2^34). The search writes only end states below N_STATES, and the initialisation
writes 0, so w0 always names a state.

Symbol step n (n = 0..11)
~~~~~~~~~~~~~~~~~~~~~~~~~

1. Path. Survivor t forms its path for this step, y(n-1) .. y(n-47), as y_new(t) followed by the
   newest 46 samples of W(src(t)), where src(t) is the predecessor chosen by the previous step's
   add-compare-select. At n = 0, src(t) = t, so the path is the history. This path becomes W(t).
2. Sums. P(t) = sum of b(k)·y(n-k), k = 1..16, and F1(t) = sum of g(k)·y(n-k), k = 1..47, over
   that path. fb(t) = (P(t) + 8192) >> 14.
3. Candidates. For c = 0..3 with u(c) from digit d_n:
   y(t,c) = sat16(u(c) - fb(t)), z(t,c) = sat16((F1(t) + g(0)·y(t,c) + 8192) >> 14),
   e(t,c) = z(t,c)², and the branch metric B(t,c) = min(M(t) + e(t,c), 2^36 - 1). If y(t,c) or
   z(t,c) is saturated, B(t,c) = 2^36 - 1 instead. (A second review of the plan showed that a
   saturated branch could otherwise look cheapest and commit a level that the far end decodes
   wrongly.)
4. Add-compare-select. Each state t takes the least B(p, t mod 4) over its four predecessors p,
   with ties going to the lower p. Then M(t) = that B, y_new(t) = y(p, t mod 4) and src(t) = p.

All survivors form their paths from the windows as they were before the step, so a window that is
refilled in step n is read by its successors only as it was at the start of step n.

Add-compare-select in the units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A survivor unit receives the branches of its four predecessors one after another over the
registered links, two cycles each. In the high cycle the link carries bits 35:10 of the branch
metric, and in the low cycle y(p, t mod 4) and bits 9:0. In the high cycle the unit compares the
26 high bits with those of its running minimum in two halves of 13 bits, and registers both
results and a copy of the high bits. In the low cycle it joins the halves, finishes the compare on
the low bits with ties to the lower predecessor, and writes the new minimum's low bits, y and
predecessor if the branch wins. The high bits are written from the copy in the same low cycle
whenever they are less than or equal to the minimum's, which changes them only when the branch
wins. The next high compare comes two cycles after the last one, in the cycle after that write, so
it always sees the new minimum.

A single 26-bit compare that also wrote the minimum in the high cycle did not fit at 120 MHz
(-1.377 ns from the minimum's high bits into the compare at the first 120 MHz placement). The four
predecessors still take eight cycles, and the cycle counts of the step are unchanged.

Block end
~~~~~~~~~

After step 11 the winner w is the state with the least M, ties going to the lower index. The
committed block is y(11) = y_new(w), then y(10) .. y(0) = the newest 11 samples of W(src(w)). State
w becomes the line's committed end state, the block count is incremented and the winning metric is
stored. If M(w) = 2^36 - 1 the path holds a saturated branch: the block is still sent, and the
line's saturation flag is set.

The samples y(0) .. y(10) come from the survivor of state src(w), which differs from the survivor
that state w held before step 11 whenever src(w) is not w. A commit from W(w) would send y(-1)
again and lose y(11), which is the fault that review finding R1 describes.

Prefilter engine
~~~~~~~~~~~~~~~~

The prefilter engine computes, for n = 0..11, z(n) = sat16((sum of g(k)·y(n-k), k = 0..47 +
8192) >> 14) over the history and the committed block. This equals the z of the committed branch in
the search. It writes z(0) .. z(11) to the output buffer of the block's parity and then writes back
the line's history as y(11) .. y(-36). The oldest stored sample, y(-48), is kept in memory but no
output depends on it.

Line processing
---------------

Input
~~~~~

A datapump word carries bits 31:30 as its index in the block (0, 1 or 2, or 3 for the end of a call)
and 30 data bits in 29:0. Word i supplies data bits 30·i to 30·i+29. Each line has two block slots
in the input buffer (IB), filled alternately. Per line the input unit keeps the expected index, the
slot being written and a full bit per slot.

.. list-table::
   :header-rows: 1

   * - Word for line l
     - Action
   * - Index 3, line l active or not
     - dropped, overrun flag left as it was; a partial block that was open is discarded and the
       expected index goes back to 0
   * - Index 0, 1 or 2, line l not active (disabled or still initialising)
     - dropped, overrun flag set
   * - Index 0
     - starts a block in the write slot; if a partial block was open it is discarded and the
       overrun flag is set; if the write slot is full the word is dropped and the overrun flag set
   * - Index equal to the expected index (1 or 2)
     - written; after index 2 the slot is full and the write slot toggles
   * - Index 1 or 2 out of that order
     - dropped, overrun flag set, expected index back to 0

``din_ready`` comes from a flop and depends on the 4-word FIFO alone, so one line can never stall
the others. A word is judged against its line's state when it leaves the FIFO.

Scheduler and pipeline
~~~~~~~~~~~~~~~~~~~~~~

The scheduler runs the mapper, the search and the prefilter engine in lock step. A *step* starts
all three stages together, each on a different line block, and ends when all three have finished.
The mapper works on the newest block, the search on the block that the mapper finished in the
previous step and the prefilter engine on the block that the search finished in the previous step.
The mapper writes its candidates into one of two banks, and the search reads the other.

A line is *ready* when it is active, its read slot is full, the output buffer of its parity is
empty, it has no block in the mapper, the search or the prefilter engine, and no host access is
waiting for it. At each step the scheduler gives the mapper the first ready line at or after its
round-robin pointer, and moves the pointer to the line after it. A step starts as soon as any stage
has work.

At the end of a step:

- the mapper's input slot is freed and the read slot toggles; a configuration error discards the
  block and sets the flag, otherwise the block moves to the search;
- a search result sets the saturation flag if needed and moves to the prefilter engine;
- the prefilter engine's line gets its output buffer's full bit set and its parity toggled, and is
  no longer in flight.

A discarded block changes neither the history, the end state, the block count nor the parity, so
the highway plays the line's next good block next.

The stage budgets are 1,200 cycles for the mapper, 1,200 for the search and 700 for the prefilter
engine, at any N_STATES. Their derivation is in Sizes and margins below.

Line enable and initialisation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Disabling a line stops new blocks at once, and a block in flight finishes. A disable also cancels
a pending initialisation, so the line stays inactive. Enabling a line (writing 1 over 0) starts its
initialisation, which waits until the line has no block in flight, and then:

1. clears the line's input slots, expected index and write slot, its highway pointer and both
   output full bits, its parity and read slot, and its four flags, in one cycle;
2. writes zero to history words 4 to 7 of PC0 to PC5, words 0 to 7 of PS1 and words 0 to 7 of PS2;
3. makes the line active.

Host accesses to the line's memory windows wait meanwhile. A second review of the plan showed that
an initialisation that did not wait, or did not clear the input slots and full bits, mixed the old
call into the new one. Writing 1 over 1 changes nothing.

Flags
~~~~~

Each line has four sticky flags: overrun (input), underrun (highway), configuration error (mapper)
and saturation (search). A flag that is set and cleared in the same cycle, by a host write of 1 or
by the initialisation, ends set.

Highway
~~~~~~~

The highway keeps, per line, a read pointer (the buffer parity and the sample index 0 to 11) and a
full bit per buffer. A request for line l whose buffer at the pointer is full reads that sample,
answers with ``hw_valid`` high and advances the index; the 12th sample clears the full bit, toggles
the parity and sets the index to 0. A request that finds the buffer empty answers 0 with
``hw_valid`` low and leaves the pointer. It sets the line's underrun flag only if the line is
armed, so that the flag means a running call ran dry and an idle line or a call that has not yet
produced its first block raises no interrupt.

Each line has an armed bit. It is set when a block of the line becomes playable (its output
buffer's full bit is set) while the line is active, and it is cleared by a core reset, by the
line's initialisation and when the line stops being active. A block that finishes after its line
was disabled can still be played, but it does not arm the line. The armed bit is set at the same
edge as the full bit, so a request that meets the line's first block gets either its first sample
or an empty answer without the flag. A line is never active during its initialisation, so the
highway clears the bit of every line that is not active, and the initialisation needs no separate
clear.

A request is answered on the fourth rising edge after the edge at which the requester drove it
(see the interface's timing diagram). With E0 the edge after which the requester drives
``hw_req``, the highway's registers load as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registers that load
   * - E1
     - the request flops (``request`` and ``slot``, from ``hw_req`` and ``hw_slot``), whose line
       drives the 64-way pointer lookup
   * - E2
     - the lookup registers (``read0``, ``read1``, ``read_slot``, ``read_word``) and the line's
       advanced pointer; the lookup registers drive ``addr0`` and ``csb0`` of OB0 and OB1 through
       the wrapper's select, ahead of the prefilter engine's writes
   * - E3
     - the macro's address register; the data pins follow the falling edge
   * - E4
     - the sample register (``hw_sample``, ``hw_valid``), straight from the macro's data pins
       through the buffer select and the half-word select

The budget of each edge is derived in Sizes and margins.

The lookup used to drive the macro pins directly from the request flop, with the read at E2 and
a capture flop in each output buffer's wrapper at E3. At the first placement with the 120 MHz
constraints, the 64-way lookup and the wires to both macros missed their cycle by about 1 ns (the
stage report's class highway SRAM address at -0.973 ns). The lookup also decided the wrapper's
grant and so fed the select of the prefilter engine's write data into OB0 and OB1, at -1.457 ns the
worst path of that placement. The lookup is therefore registered at E2. To keep the answer on the
fourth edge, the wrappers of OB0 and OB1 have no capture flop, and the read's half cycle ends at
the sample register. No clock was moved for this. OB0 and OB1 stay ordinary sinks of the ``clk``
tree, so the hold of the prefilter engine's writes into them is an ordinary check at the same edge.

Memories
--------

All 512x32 macros are ``sky130_sram_2kbyte_1rw1r_32x512_8`` and CM is
``sky130_sram_1kbyte_1rw1r_32x256_8``. Only port 0 is used. Two 16-bit values share a word, the
first in bits 15:0. Every 512x32 macro holds 8 words per line at address 8·l + w.

.. list-table::
   :header-rows: 1

   * - Macro
     - Words 8·l + w
     - Users, in priority order
   * - PC0 .. PC5 (bank j)
     - w = 0..3: g(8j+2w), g(8j+2w+1); w = 4..7: y(-1-8j-2(w-4)), y(-2-8j-2(w-4))
     - search, prefilter engine, scheduler, host
   * - PS0
     - w = 0..7: b(2w+1), b(2w+2)
     - search, host
   * - PS1
     - w = 0..5: committed block y(2w), y(2w+1); w = 6, 7: zero
     - search, prefilter engine, scheduler, host (read)
   * - PS2
     - w = 0: end state (3:0), block count (31:16); w = 1: winning metric (31:0); w = 2: winning
       metric (35:32); w = 3..7: zero
     - search, scheduler, host (read)
   * - OB0, OB1
     - w = 0..7: samples z(2w), z(2w+1) of the block of that parity
     - highway, prefilter engine
   * - IB
     - w = 4·s + i: word i (0..2) of slot s (0, 1), bits 29:0
     - input, mapper
   * - CM (256x32, address 4·l + w)
     - w = 0..3: mask bits 32w .. 32w+31
     - mapper, host

Each macro sits behind a wrapper (``ppe_sram512``, ``ppe_sram256``) that arbitrates port 0 among its
requesters by fixed priority and captures read data in a flop beside the pins. A read granted in
cycle t returns its data in cycle t+2. OB0 and OB1 are the exception: their read data goes from
the macro's pins straight to the highway's sample register (see Highway). The wrapper holds
``csb0`` high while its domain's reset is asserted or ``scan_en`` is high. Port 1 is held off
(``csb1`` high, ``clk1`` on ``clk``).

The core reset clears no memory. Coefficients and masks therefore survive it, and the history,
PS1 and PS2 words of a line are rewritten by its next initialisation.

Clocks and resets
-----------------

Grades
~~~~~~

The block is laid out once, with the 120 MHz constraints, and signed off at both grades of the
core clock. One functional SDC (constraints/ppe_func.sdc) serves both, and its variable
``PPE_GRADE`` (120, the default, or 108) selects the periods and port budgets. Sign-off runs
three modes: ``func120``, ``func`` and ``shift``, in that order, so that power and IR drop are
analysed at 120 MHz. Each interface keeps its share of the period outside the block, so its budget
scales with the period. A budget is the time outside the block, counted from the mean clock
arrival at the port's registers.

.. list-table::
   :header-rows: 1

   * - Item
     - 120 MHz grade (``func120``)
     - 108 MHz grade (``func``)
   * - ``clk`` period
     - 8.333 ns
     - 9.259 ns
   * - ``axi_clk`` period
     - 16.666 ns
     - 18.518 ns
   * - West ``din_*``, 45% of ``clk``
     - 3.78 ns
     - 4.2 ns
   * - East ``hw_*``, 65% of ``clk``
     - 5.40 ns
     - 6.0 ns
   * - North ``s_axi_*`` and ``irq``, 45% of ``axi_clk``
     - 7.47 ns
     - 8.3 ns
   * - Scan ports in the functional mode, 40% of ``clk``
     - 3.33 ns
     - 3.7 ns
   * - Uncertainty, setup and hold
     - 280 and 50 ps
     - 280 and 50 ps

The uncertainty is jitter and margin, so it does not scale with the period.

Clocking
~~~~~~~~

The clock controller outside the block divides the core clock by two, so every rising edge of
``axi_clk`` coincides at the ports with a rising edge of ``clk``. Both clocks are created at their
ports and declared related. Paths between ``clk`` and ``axi_clk`` are ordinary synchronous paths,
timed with the half-rate relation and with no synchroniser and no exception. The ``axi_clk`` tree
is balanced to the ``clk`` tree at the registers that exchange data. Only levels cross: a pulse in
one domain is never read by the other. The host interface passes each access to the core through a
four-phase handshake (request up, acknowledge up, request down, acknowledge down).

The AXI ports are timed against ``axi_clk`` and every other functional port against ``clk``. In
scan shift both clocks run at 25 MHz. The plan has no multicycle or false path inside a clock, and
one that the design later needs comes with a proof or a testbench assertion.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind the wrapper ``ppe_clkgate``, for
registers that hold still for most of a step. The ``clk`` and ``axi_clk`` ports sit together on the
north edge, beside the host interface whose registers exchange data between the two domains.

Clock gating
~~~~~~~~~~~~

A flop that is clocked every cycle takes about 4.3 µW at the workload even while it holds, and one
behind a closed gate about 0.7 µW. In release 1.0 the flops took 106 mW and the clock trees 55 mW
of the 195 mW outside the SRAMs, and 7,742 flops held their value through an enable, 5,337 of them
with the enable high in under 10% of cycles. Every register group of 8 bits or more whose update
condition is high in under about 70% of cycles therefore takes a gated clock in place of an
enable multiplexer. Each gate's enable is high in every cycle in which a register behind it may
change, the synchronous reset included. Where the enable is the update condition itself the
register loses its multiplexer. Where it is wider (a per-line vector written one bit at a time, or
a register that also waits for a wide compare or an arbiter's grant, which would be too late for
the gate), each bit keeps its own hold. Every enable comes from registers, so it settles early in
the low phase in which the gate's latch takes it. The test enable of every gate is ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Registers behind gates
   * - Survivor unit (each of 12)
     - 8
     - window (752 bits, on each shift), stream, path metric, add-compare-select minima and
       flags, feedback, y delay line, class level (on a load strobe from the search)
   * - Search
     - 10
     - the two link rings, class levels, scan and best metrics, history, hold word, PS1 and PS2
       write data
   * - Prefilter engine
     - 23
     - each bank of the coefficient and history rings, the block, the multiplier stages and
       sums, the output word, the write data and the issue and receive counters
   * - Mapper
     - 35
     - each of the 24 candidate-store rows, the K mask, number, divider, mask, code, distance and
       target registers
   * - Host
     - 69
     - each of the 64 K-count rows, each flag vector, ``h_rdata``
   * - Highway, input unit, scheduler
     - 11
     - the per-line pointers, full and armed bits, FIFO, framing, slot flags, write register,
       line enables and line state
   * - Memory wrappers (11, all but OB0 and OB1)
     - 11
     - each read-data register

The survivor accumulators stay on the free clock (their update is high in about 69% and 88% of
cycles), and so do the registers without a load strobe (coefficient operands, link registers,
partial products), the AXI unit's registers that hand data to the core clock, and the highway's
port and lookup registers.

Clock tree
~~~~~~~~~~

The ``clk`` tree has about 23,900 sinks: the flops, 255 clock gates and the 13 macros' clock pins.
Its root is the port in the north notch, and its farthest sinks lie about 1,700 µm across and
2,000 µm down, at the corners of the survivor array and in the highway channel. A tree of
``clkbuf_16`` and ``clkbuf_8`` cells at the slow corner covers about 400 µm of met3 and met4 a stage
at about 0.3 ns, so the trunk takes about 9 stages (2.7 ns). The gates add about 0.5 ns, and the
leaves behind them two stages (0.6 ns), so the expected insertion delay at ss is about 4.0 ns, in 10
to 14 levels, with 0.15 ns of skew between registers that exchange data. The tree is built from the
clock's own port after placement, with each clock gate moved first to the middle of its
registers. A gate left at the edge of its unit, up to 1 mm from its registers, made the builder
pad every branch to the depth behind it (15 to 20 levels and 6 ns). The ``axi_clk`` tree is a
small tree of two levels, delayed by a chain of buffers at its port to the mean latency of the
``clk`` registers. The macros' clock pins are ordinary sinks of the ``clk`` tree, since their
typical-only views state no insertion delay of their own.

The builder does not hold this plan. Its depth follows the placement: five placements of release
1.2's floorplan that differ only in their seed gave trees from 10 to 14 up to 16 to 20 levels, the
deeper ones padded to the wide gated branches, such as the search's g ring gate with 768 flops over
0.89 × 1.34 mm. Release 1.3.2 keeps release 1.3.1's placement and tree: 11 to 15 levels and a mean
insertion delay of 5.086 ns at ss on its routed layout. Where data crosses the die between branches
that differ by more than the repair can make up, the ECO can move a register's clock on the routed
database: a ``clkbuf_1`` at the clock pin delays a capturing register, and a launching register
takes its clock from its leaf buffer's input. Release 1.3's placement needed one of each, and
release 1.3.1's, which release 1.3.2 keeps, needs none.

Resets
~~~~~~

Each reset pin is sampled by a two-flop synchroniser in its own domain, and every other flop in
that domain is reset synchronously, through its D input, from the synchroniser's output. Reset
assertion is then an ordinary timed path, so it cannot tear an SRAM write or a value that the other
domain samples. (A second review of the plan showed that clear pins, whose assertion is not timed,
could change an SRAM address inside its setup window.) The memory wrappers' chip selects are forced
off by the same reset. ``test_mode`` selects the raw reset pins past the synchronisers.

Core reset. When the core's synchroniser sees ``rst_n`` low, the core first raises a hold that the
host domain samples, and the host domain stops accepting AXI transfers and answers an access still
waiting in the core with SLVERR. Once the host domain reports that it has no request outstanding,
the core enters reset for at least four cycles and stays there while ``rst_n`` is low. A low on
``rst_n`` that spans one rising edge of ``clk`` is enough. The core reset clears every line's enable,
the K registers and all other core state, but no memory. The host domain sets its sticky core-reset
flag when it sees the core leave reset. (A second review of the plan showed that a host domain that
sampled the core's reset directly could learn of a short core reset too late or never.)

Host reset. ``axi_rst_n`` resets the host domain alone. Its request to the core falls, and a write
that the core still holds (waiting for a busy line) is cancelled and never performed. After its
release the host domain accepts transfers only when the core's acknowledge is low. A host reset
alone does not set the core-reset flag. A core reset after which ``din_ready`` has risen again
before the third rising edge of ``axi_clk`` after ``axi_rst_n`` falls leaves it clear after the host
reset, and every other core reset during the host reset sets it once both have ended (*Betimes-PPE
interface*, section Resets). (A second review of the plan showed that a held host write could
otherwise be performed long after a host-only reset.)

During either reset the AXI ready signals are low, ``din_ready`` is low during a core reset, and a
highway request during a core reset is not answered (``hw_valid`` stays low).

Host reads. A host read of a window takes exactly as long as the memory wrapper's read, so that a
read withdrawn by a host reset has ended before the host domain can offer its next access. At the
grant the host port registers a one-hot select of the macro that answers (PC0 to PC5, PS0, PS1,
PS2 or CM) and the return edge, two cycles later. At that edge ``h_rdata`` loads the selected
macro's read data, gated by its ``rvalid``, and the select clears, so no later ``rvalid`` can load
it. The state machine leaves its read state at the same edge. No decode of the state, the target
or the bank lies in front of ``h_rdata``, which was the worst setup path of the routed block at
ss_100C_1v60. A further stage in the return would need the host domain to wait for it to drain,
because a read withdrawn by a host reset of one cycle would otherwise return after the next access
was taken and acknowledge it with the old word.

Sizes and margins
-----------------

The figures below that rest on the SRAM macros come from their typical-only models and are
estimates.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Macro area
     - 12 × 683 × 417 µm² + 480 × 398 µm² (LEF outlines)
     - 3.609 mm²
   * - Cell area
     - 86,000 cells as placed
     - about 0.95 mm²
   * - Core outline
     - (3.605 + 0.922) mm² of macros and frozen synthesis at 55% in a 1.4 : 1 rectangle, rounded
       to whole sites (0.46 µm) and rows (2.72 µm)
     - 7,380 sites × 891 rows, 3,394.80 × 2,423.52 µm, 55.02% starting utilisation
   * - Die
     - the core with a margin of 12 µm or more on each side, rounded to sites and rows
     - 3,419.64 × 2,450.72 µm, 8,380,580 µm² against the bound of 8,400,000 µm²
   * - Channels
     - between macros and between a macro and the logic
     - 60 µm
   * - Block rate
     - 64 lines × 8,000 symbols/s / 12 = 42,667 blocks/s
     - one block per 2,812 cycles at 120 MHz and 2,531 cycles at 108 MHz needed, 2,400 required
   * - Mapper stage
     - 12 digits × 36 cycles of division (72 bits at 2 bits a cycle) = 432, with the reads of IB
       and CM, the class expansion and the candidate writes
     - budget 1,200 cycles
   * - Search stage
     - load 60 + 12 symbol steps × 85 + commit 40 = 1,120; a symbol step is a 47-cycle window
       pass, at most 12 cycles of candidates, at most 12 of exchange and add-compare-select, and
       up to 14 for the registered links between units
     - budget 1,200 cycles
   * - Prefilter engine stage
     - 12 × 48 = 576 multiply-accumulates with one MAC, with the coefficient and history reads
       and the output and history writes
     - budget 700 cycles
   * - Step
     - the longest stage and about 10 cycles of scheduling
     - about 1,210 cycles, 1.98 times inside 2,400
   * - Block interval
     - release 1.2 measured 834 cycles at 108 MHz, 7.72 µs a block; the same time at 120 MHz is
       926 cycles (rounded down), which at 108 MHz take 8.57 µs, 2.6 times inside 2,400 cycles
     - budget 926 cycles at both grades, 834 measured by the testbench
   * - Routed cell area
     - release 1.2's 1.3402 mm² without taps, fill and spares, and 5% for the 120 MHz grade's
       pipeline registers and stronger cells; the spares are counted apart (see Spare cells)
     - budget 1.407 mm²
   * - Energy outside the SRAMs
     - 160 mW over the 361,050 cycles of release 1.0's workload at 108 MHz (3.343 ms), unchanged
       for the 120 MHz grade and analysed at 120 MHz
     - budget 534,874 nJ
   * - Highway, port to port
     - with T the ``clk`` period, request at the port at most o after E0 (o = 5.40 ns at 120 MHz,
       6.0 ns at 108 MHz), answer at the port at most T - o after E4: 4T - o + (T - o)
     - 30.87 ns against 4T = 33.33 ns at 120 MHz, 34.30 ns against 37.04 ns at 108 MHz
   * - Highway in and out (E0 to E1, E4 to E5)
     - port to request flop, and sample register to port: T - o - 0.28 ns
     - 2.65 ns at 120 MHz, 2.98 ns at 108 MHz
   * - Highway lookup (E1 to E2)
     - request flop through the 64-way pointer lookup to the lookup registers: T - 0.28 ns less the
       registers' setup
     - 8.05 ns at 120 MHz, 8.98 ns at 108 MHz, each less the setup
   * - Highway address (E2 to E3)
     - lookup registers through the wrapper's select to ``addr0`` and ``csb0`` of OB0 and OB1:
       T - 0.28 - 0.11 ns, with the macro's setup of 0.103 ns derated by 10%
     - 7.94 ns at 120 MHz, 8.87 ns at 108 MHz
   * - SRAM read half cycle (E3 to E4 on the highway)
     - data 0.38 to 0.53 ns after the falling edge in the typical model, at most 0.58 ns derated by
       10%, so at most T/2 + 0.58 ns after the rising edge; it must reach the capture flop beside
       the pins, or on OB0 and OB1 the highway's sample register through the wire, the buffer
       select and the half-word select, by T - 0.28 ns less the setup
     - data at 4.75 ns and 3.30 ns left at 120 MHz, at 5.21 ns and 3.77 ns left at 108 MHz, each
       less the setup (estimate)
   * - SRAM power
     - 13 macros × 6 mW, the whole power of each macro; sign-off adds the 6 mW to each instance
       and reads run-time copies of the SRAM views without their power tables, which would
       otherwise count the macros' clock-pin power (75.7 mW at the workload) a second time
     - 78 mW (estimate)

Size and the number of states
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the whole design, with the approved cell list at the slow corner, gave
the counts below (``scripts/cell_counts.py`` on the netlist of ``make synth``). A survivor unit
came to about 4,100 cells (1,191 flops, 752 of them the window), against the plan's 3,500, so
16 states stayed far above the estimate. ``N_STATES`` is therefore 12, the value nearest 86,000
cells as placed. Throughput does not depend on it.

.. list-table::
   :header-rows: 1

   * - N_STATES
     - Cells after synthesis
     - Flops
     - Search array
   * - 16
     - 97,504
     - 28,045
     - about 70,900
   * - 12
     - 79,960
     - 23,281
     - 53,469
   * - 8
     - about 62,600 (an earlier snapshot of the RTL)
     -
     -

The corrected size of the design is therefore about 80,000 cells after synthesis at 12 states,
with about 0.92 mm² of cell area. As routed it holds about 137,000 cells (1.47 mm²), of which about
54,000 are repeaters that placement, the clock tree, hold repair and the ECO add, most of them
inside and between the survivor units (see the run records).

Floorplan
---------

The block is one flat level with a die of 3,419.64 × 2,450.72 µm. The outline was fixed once, from
the frozen synthesis (921,775 µm² of cells), and does not follow later netlists: the floorplan
stage reports each netlist's starting utilisation on it. Data flows from west to east. The ports
sit on the edges as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``din_valid``, ``din_ready``, ``din_data[31:0]``, ``din_tag[5:0]``, between IB and CM
   * - East
     - ``hw_req``, ``hw_slot[5:0]``, ``hw_sample[15:0]``, ``hw_valid``, in the highway channel
       between OB0 and OB1
   * - North
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, the ``s_axi_*`` ports and ``irq``, between
       PC0 and PC1
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``, between PC4 and PC5

Macros are placed 60 µm apart and are never rotated by 90°. Their port-0 pins lie on the bottom
edge with the address at the lower left, so each is flipped to face the logic or to open into a
channel that leads straight to it. The global router's cells are 6.9 µm tall, and a macro routes
best with its top edge 0.8 µm above a cell boundary. On the fixed outline a macro row cannot be
both flush with its core edge and on that mark, so the mark wins: each north and south macro
stands less than one routing cell (6.9 µm) from its core edge, inside its 10 µm keep-out, where no
row could take cells anyway (0.62 µm for the north row and 5.36 µm for the south row). The west
and east columns are flush with their side edges. The floorplan check holds every macro to this
rule.

.. code-block:: text

   north:  PS0   PC0   [AXI ports, AXI unit]   PC1   PC2
   west:   IB                                                   OB0   :east
           [din ports]  [input, mapper,  [ 4x3 survivor array ]  [hw ports, highway, filter]
           CM            scheduler, host]                       OB1
           PS2
   south:  PC3   PC4   [scan ports]   PC5   PS1

.. list-table::
   :header-rows: 1

   * - Place
     - Macros
     - Orientation
   * - North row (west to east)
     - PS0, PC0, PC1, PC2
     - unflipped, pins facing south
   * - South row (west to east)
     - PC3, PC4, PC5, PS1
     - flipped about the x axis, pins facing north
   * - West column (north to south, between the corners)
     - IB, CM, PS2
     - unflipped, pins opening into the channel below each
   * - East column
     - OB0 above the highway channel, OB1 below it
     - OB0 unflipped and OB1 flipped about the x axis, facing each other across the channel

The north row uses 4 × 683 = 2,732 µm of the 3,395 µm edge, which leaves two 60 µm channels and
about 540 µm for the 119 clock, reset and AXI ports. The corner macros take 417 µm of each side
edge, which leaves about 1,585 µm between them. In the west column, IB, CM and PS2 take 1,232 µm
and their channels the rest, so the opening between IB and CM that holds the 40 din ports is about
156 µm wide. In the east column, OB0 and OB1 take 834 µm, which leaves about 620 µm for the highway
channel. The coefficient banks sit above and below the survivor array, the input buffer and the
mask by the mapper, and the output buffers by the highway. The highway's request and sample flops
are placed at the east ports.

Placement guides follow the data flow. The input unit, the mapper, the scheduler and the host
share one guide beside the west opening, about 500 µm wide and 1,000 µm tall. The scheduler reads
the input slots within a cycle, and the mapper reads the host's 448-bit K file, so these units
exchange wide buses every cycle. With the host in the north notch, as first planned, the K file
and the per-line vectors crossed the die between the north macros and the array, where the router
took nets at five to seven times their length (see the run records). Only a few dozen nets now
cross from west to east: the scheduler's start and line signals, the highway's full bits and the
committed symbols. The AXI unit stays in the north notch by its ports. The prefilter engine and
the highway share the east opening, the survivor units stand in an array of four columns and three
rows between the two guides, and the search's own logic is left free.

Power uses met1 rails, met4 straps running vertically over the logic and met5 straps running
horizontally over everything, joined to the macro rings on met4. Signals route on met1 to met4.
Each net is fed at the west and east ends of its met5 straps, and the target is under 2% static
drop against the limit of 3%.

Repair and margins
------------------

Slew and load are repaired at placement, after the clock tree, on the global routes and on the
routed layout, each time with the test controls' case analysis lifted, since the timer gives a
constant net no slew while sign-off judges it. Setup and hold are repaired after the clock tree,
on the global routes and on the routed layout. The trees of ``scan_en`` and ``test_mode`` are held
out of every timing repair (see Test).

Timing-driven placement buffers and sizes the netlist twice while the cells are still spreading,
at overflows of about 0.3 and 0.18, and keeps what it added: on release 1.1's netlist some 43,500
buffers and inverters and 0.26 mm² in one command. The clock tree's first setup repair then sizes
every cell and buffers every net again for slack and area together, taking out about 17,000 of
those repeaters and putting in 11,000 of its own. Whatever placement had left, fewer repeaters or
more, that repair came back to about 43,000. After it, every buffer and every pair of inverters
that alone stands between one driver and one load is taken out where its path keeps 0.3 ns of
setup slack, some 6,000 buffers and 2,100 pairs. The repair of limits then buffers again the nets
that need it, about 4,900, and each later setup repair works on the failing paths alone. A
repair that sizes the whole design again, as the first one does, resized 18,000 cells on the
global routes for 166 failing endpoints and added 24,000 µm².

On the global routes the repair keeps 20% of each slew and capacitance limit in hand. The
margins follow from release 1.0's nets: the nets that the ECO had to repair were already led round
congested places by the global router, and their routed wire came to 1.04 times their route guide
at the median, 1.18 times at the 99th percentile and 1.45 times at the worst. A net's load, and
with it its slew, grows about with its wire, so 20% covers the tail up to the 99th percentile. A
margin of 30% put 8,954 buffers on the global routes where 20% put 5,563, and still left 542 pins
over the slew limit after detailed routing against 688. The estimates on the global routes read
the slow corner's extraction rules, which brought setup there within 5 ps of the detailed route's,
where it had been 0.12 ns better. Only the nets that a repair changed are routed again. A fresh
global route of every net after the repair led hundreds of repaired nets round new congestion: 708
pins were over the slew limit after detailed routing, against 307 with the changed nets alone. The
repair runs once: a second round on the routes of the changed nets took the slew pins from 261 to
164 on release 1.1's placement, but on release 1.2's from 160 to 341, with 391 after detailed
routing against 160 with one round.

The changed nets are still routed round crowded places, above all the survivor array's rows, where
the global routes overflow mostly along x, and on release 1.3.1's placement 137 of the 144 nets
over the slew limit after detailed routing ran over 1.5 times their pins' spanning length, their
global routes as far. So after the repair each driver of a net that the new routes leave over
0.40 ns of slew, the repair's margin, gets the next larger drive of its family for up to three
rounds, as in the ECO, and only the resized drivers' nets are routed again. On that placement 734
drivers so sized took the pins over the slew limit after detailed routing from 293 to 90, and setup
there from +0.086 to +0.148 ns.
Placement's estimate takes every signal wire as met1, the lowest and most resistive routing layer,
and is left so, because the router is not held to higher layers.

Area is recovered once, on the global routes, after that stage's first repair of limits and setup
and before its hold repair. After the clock tree the stage's setup margin is 0.0 ns, and run 16
lost 0.16 ns from there to global routing, so a path downsized to no slack there would end
negative. On the routed layout each resized cell changes its master and width and routes its nets
again, several sky130hd cells keep their width at a lower drive (``inv_2`` and ``inv_1``,
``mux2_2`` and ``mux2_1``), and touching nets that met their limits took the ECO from two rounds to
five in runs 33 and 34. On the global routes, after the stage's repair, slack was within a few
picoseconds of the routed figure in run 16. Recovery gives each cell the strongest narrower cell
of its family, in three rounds, for cells with 0.6, 0.4 and 0.25 ns of setup slack at their
outputs and no more than half the slew limit on their nets. After each round it takes back every
change that leaves a path under 0.1 ns of setup slack, or puts the cell's net or the nets of its
loads over the slew limit less the 20% margin. The trees of the test controls, tie cells, clock
gates, the clock trees and hold buffers are left alone. The repair of limits with the test
controls lifted and a setup repair of the failing paths follow, then the hold repair. On release
1.1's layout recovery narrowed about 2,750 cells and saved about 7,900 µm².

On the routed layout the ECO first gives each driver of a net over 0.45 ns of slew the next
larger drive of its family, for up to three rounds, and then buffers only the nets that are still
over 0.475 ns, 5% inside the 0.5 ns limit. On release 1.0's routed layout the sizing alone took the 847 pins over the
slew limit to 110 without a buffer. The ECO's setup repair then changes a few cells at a time,
each timed, and moves no cell, so that a round reroutes only the nets whose pins it touched. Every
buffered net is routed again, and a rerouted net can miss again where it is led round a crowded
place. With 10% kept in hand for buffering too, the ECO also buffered nets that met their limits,
and on the first gated layout took five rounds, with setup 0.15 ns below the routed figure in the
third. With no margin at all it closed in two rounds, but sign-off's extraction then found 23 pins
up to 0.57 ns that the flow's own had put just inside the limit. Sizing, which routes no net
again, therefore keeps the 10%. Buffering keeps 5%: with none, on release 1.3.2's first layout,
sign-off read 0.5016 ns at a pin that the flow had at 0.4958 ns, on a 1,063 µm net whose
``buf_16`` driver has no larger size, and with 5% the ECO closed in one round with no pin over
0.485 ns. The ECO runs at most two rounds.

Test
----

The design has full scan in 8 chains, inserted after synthesis, with lengths within 10% of each
other. The scan ports stand in the RTL, with ``scan_out`` tied low. The clock gates' test enable is
``scan_en``. Macro chip selects are off while ``scan_en`` is high. No chain ends on a synchroniser's
first stage.

``scan_en`` reaches about 23,600 pins, every scan flop, every clock gate's test enable and the
macros' select gates. Its tree is planned after the first placement, before timing-driven placement,
from the leaves up. The one buffer that synthesis put on the port, which drove the clock gates and
select gates across the die (4 pF), is taken out first. The pins are then split by place into groups
of at most 24, each driven by a ``buf_12`` at the group's centre, the leaf buffers into groups of 8
under a ``buf_16``, and the groups above into fours under a ``buf_16``, up to the port's buffer,
which drives two. The tree has about 1,150 buffers. On the global routes a leaf drives about 0.16 pF
at about 0.3 ns of slew at ss, and each net above the leaves carries two to eight loads. With 48
pins under a ``buf_8`` a leaf reached 0.45 ns once timing-driven placement had moved its flops, and
the top levels, 16 loads a net across a quarter of the die or more, reached 2.9 ns on the global
routes.

The timer holds the test controls constant in both modes, so a timing repair sees no slack on their
trees and would size them down or buffer them again at will. In release 1.1's first layouts the
clock tree's setup repair had taken most of the leaf buffers down to ``buf_2`` and ``clkbuf_4`` and
added 2,300 buffers below them. The trees are therefore held (``set_dont_touch``) through
timing-driven placement and every timing repair, and only the repair of limits, with the controls
lifted, may change them.

The chains are stitched after the first placement. The flops are grouped by the net on their clock
pin, so that each clock gate's registers stay together, and each group is walked along a snake of
two strips per chain over the core. The groups follow each other in the snake order of their
centres, the ``axi_clk`` flops first. A hop between registers on different gated branches of the
clock tree crosses their difference in insertion delay, up to about 0.5 ns, and needs hold buffers
at the fast corner. Walked by place alone, the gated netlist took 2,321 hold buffers at the clock
tree, nine in ten of them on scan inputs; grouped by clock net it took 233.

Spare cells
-----------

The layout holds spare cells, so that a later change of function can be made in the metal layers
alone. They stand in clusters, one for each point of a 250 µm grid over the core, 14 columns by 10
rows. A point on a macro or its keep-out moves to the nearest place within half a pitch where both
rows of a cluster fit, so that the channels between macros are in reach too, and the 26 points
with no such place get no cluster. That leaves 114 clusters over every unit's region. On release
1.2's placement the farthest logic cell lies 181 µm from the centre of its nearest cluster (an
input buffer at the north edge), and most lie within 130 µm.

Each cluster holds the same generic mix of approved cells, in two rows of fixed sites:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``inv_2``
     - 2
     - inversion
   * - ``nand2_2``, ``nor2_2``
     - 2 each
     - two-input gates
   * - ``a21oi_2``, ``a21o_2``
     - 1 each
     - AND-OR gates, and an AND or an OR with one input tied
   * - ``o21ai_2``, ``o21a_2``
     - 1 each
     - OR-AND gates
   * - ``mux2_2``
     - 1
     - a multiplexer, or a register's enable
   * - ``buf_4``
     - 1
     - a buffer for a longer new wire
   * - ``dfxtp_2``
     - 1
     - a flip-flop
   * - ``diode_2``
     - 1
     - an antenna diode for a new wire
   * - ``conb_1``
     - 5
     - tie cells, each driving at most 8 spare inputs

A cluster is 19 cells and about 129 µm², so the 114 clusters hold 2,166 cells and 14,692 µm²,
1.1% of release 1.1's routed cell area, close to the usual 1%. A 200 µm grid would have brought
the farthest cell to 136 µm for 1.5% of the area. At 250 µm a new connection needs at most about
200 µm of wire to reach a cluster, which a spare of drive 2 drives well inside the 0.5 ns slew
limit and within a few hundred picoseconds at the slow corner. The spares' area is counted apart
from the cell area, and the sign-off goal on the routed cell area is raised by this figure alone.

Every spare instance is named with the prefix ``spare_``, then the cluster's grid column and row
and the cell's kind and number (``spare_05_05_nand2_1``). Every input of a spare hangs on a tie
cell of its own cluster (``spare_05_05_lo_2``), and every output is left open. The tie cells stand
one site clear of their neighbours, as every tie cell does.

The clusters are set out after the first global placement and after its tie-cell repair, which
would otherwise split their tie nets. They stand at fixed sites, so that timing-driven placement,
legalisation and every later step place the logic round them and never move them. Spare gates and
tie cells are ``dont_touch``, so that no repair sizes or buffers them. Spare flip-flops are not,
because a ``dont_touch`` flip-flop stops the clock tree builder, so their clock and data pins are
tied low instead. The flow's own passes that remove buffers, recover area and size drivers skip
every instance named ``spare_``. Spare flip-flops are in no scan chain and on no clock tree. The
project's own counts leave spares out of the repeaters, the cell-area classes and the hold share,
report them as a class of their own, and the floorplan check's scan rule passes a spare flip-flop
that is in no chain.

A metal-only change uses spares by rewiring their pins: it clears ``dont_touch`` on each spare
that it uses, takes each used input off its tie net, joins it to the new signal, and joins the
spare's output to its loads. No cell is added, removed, moved or resized. A change that uses a
spare flip-flop must also take its clock pin off the tie net and join it to a leaf net of the
right clock tree near the cluster. That adds one sink to a built tree, so the change must list the
leaf under the frozen check's exceptions and show hold and skew at that flop at every corner. The
flop is not a scan flop, so it stays out of the chains and its logic is not tested by scan.

Unit contracts
--------------

Every unit is clocked by ``clk`` and reset by the active-high synchronous ``rst``, except
``ppe_axi`` (``axi_clk``, ``axi_rst``). A memory port is the bundle ``X_req``, ``X_we``,
``X_addr``, ``X_wdata``, ``X_gnt``, ``X_rvalid``, ``X_rdata`` (and ``X_wmask`` on host ports).
``X_gnt`` is combinational in the request cycle; the requester holds its request until granted.
The six PC banks form arrays ``pc_*`` with bank j in bits [9j+8:9j] of ``pc_addr`` and
[32j+31:32j] of ``pc_wdata`` and ``pc_rdata``. Per-line vectors are indexed by line; per-line,
per-buffer or per-slot vectors by 2·l + b.

.. list-table::
   :header-rows: 1

   * - Module
     - Function and handshake
   * - ``ppe_rst``
     - core reset controller: ``rst_n``, ``test_mode``, ``host_quiet`` in; ``core_rst``,
       ``core_hold`` out
   * - ``ppe_sync``
     - two-flop synchroniser, used for ``axi_rst_n`` and inside ``ppe_rst``
   * - ``ppe_clkgate``
     - clock gate wrapper (``clk``, ``enable``, ``test_enable``, ``gated_clk``)
   * - ``ppe_sram512``, ``ppe_sram256``
     - macro wrappers with N_PORTS requesters, port 0 first; ``ppe_sram512``'s CAPTURE is 1 for
       read data from a flop at the edge after the read, and 0 for the macro's data pins, for a
       user that captures them itself (OB0 and OB1)
   * - ``ppe_axi``
     - AXI4-Lite slave, local registers and interrupt, host request to the core
   * - ``ppe_host``
     - core side of the host port: registers, flags, K file and memory windows
   * - ``ppe_sched``
     - line state, enables, initialisation, round-robin pick and the step
   * - ``ppe_din``
     - input FIFO, framing and IB writes
   * - ``ppe_map``
     - digits and candidates; ``start`` with line, slot, K and bank; ``done`` pulse with
       ``cfg_err``; a read port of the other bank for the search
   * - ``ppe_search``
     - survivor array; ``start`` with line and candidate bank; ``done`` pulse with ``sat_err``
   * - ``ppe_su``
     - one survivor unit
   * - ``ppe_pfe``
     - prefilter engine; ``start`` with line and parity; ``done`` pulse
   * - ``ppe_hwy``
     - highway pointers, full bits and the request pipeline

Reference model
---------------

The package ``ppe_model_pkg`` (model/ppe_model_pkg.sv) is bit-exact to this document and is
written as plain functions that a testbench calls. It keeps the search as the survivor units do,
with y_new, a 47-sample window and the chosen source per state, so that the commit through the
winner's predecessor is modelled. Its array types index from 0, except ``coef_b_t``, whose element
k is b(k).

.. list-table::
   :header-rows: 1

   * - Function
     - Result
   * - ``mulaw_level(code)``
     - L(code)
   * - ``map_block(mask, k, data)``
     - ``cfg_err``, the digits and ``cand[n][c]`` (zero on a configuration error);
       ``data_bits(word0, word1, word2)`` forms the 90 data bits
   * - ``search_block(n_states, cand, g, b, history, w0)``
     - y(0) .. y(11), the end state, the 36-bit winning metric, the saturation flag, and
       ``pred_differs`` (src(w) is not w) and ``path_differs`` (the commit differs from the
       samples of W(w)); ``history[i]`` is y(-1-i)
   * - ``pfe_block(g, history, y)``
     - z(0) .. z(11) and the new history y(11) .. y(-36)
   * - ``process_block(n_states, config, state, word0, word1, word2)``
     - one line block through all three stages, with the line's history, committed block, end
       state, count and metric before and after
   * - ``g_word``, ``b_word``, ``mask_word``, ``history_word``, ``pc_word``, ``ps1_word``,
       ``ps2_word``, ``ob_word``, and ``g_from_words``, ``b_from_words``, ``history_from_words``
     - the memory and window words of the memory map, and back
   * - ``line_address``, ``state_address`` and the ``ADDR_*`` constants
     - register and window addresses

A second reference, model/plain_search.py, keeps each survivor's whole path and convolves directly
over it. The self-test (tests/model/run.sh) compares the package with it on generated cases at
8, 12 and 16 states, among them blocks whose winner's predecessor differs from its own previous
survivor, full-scale coefficients and levels with saturated metrics, metrics above 2^32 and every
configuration error.
