Betimes-PPE interface
=====================

Betimes-PPE (top module ``ppe``) is the upstream transmit path of a 64-line V.92 modem. Data words
for each line enter on the west edge, the codec highway on the east edge asks for one linear sample
at a time, and the host configures each call and reads status over AXI4-Lite on the north edge.
This document gives everything that is seen at these ports and registers, so that you can verify
the block from it. The sample values are computed by the datapath of *Betimes-PPE specification*
(sections Mapper, Search and Prefilter engine), and the package ``ppe_model_pkg`` gives them
bit-exactly (see Expected samples).

Ports
-----

Core-domain ports are sampled and driven on rising edges of ``clk``, host-domain ports on rising
edges of ``axi_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 120 MHz or 108 MHz by grade (see Clocks)
   * - ``axi_clk``
     - in
     - 1
     - 
     - host clock, ``clk`` divided by two, rising with every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core-domain reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - host-domain reset, active low
   * - ``din_valid``
     - in
     - 1
     - ``clk``
     - a data word is offered
   * - ``din_ready``
     - out
     - 1
     - ``clk``
     - the block takes the offered word at this edge
   * - ``din_data``
     - in
     - 32
     - ``clk``
     - bits 31:30 the word's index in its block (0, 1 or 2, or 3 to end the call), bits 29:0 data
   * - ``din_tag``
     - in
     - 6
     - ``clk``
     - the word's line, 0 to 63
   * - ``hw_req``
     - in
     - 1
     - ``clk``
     - the highway asks for one sample
   * - ``hw_slot``
     - in
     - 6
     - ``clk``
     - the line asked for, 0 to 63
   * - ``hw_sample``
     - out
     - 16
     - ``clk``
     - the sample, two's complement; 0 in every cycle without a valid answer
   * - ``hw_valid``
     - out
     - 1
     - ``clk``
     - ``hw_sample`` holds a sample, for one cycle per answered request
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``axi_clk``
     - write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - ``axi_clk``
     - write address ready
   * - ``s_axi_awaddr``
     - in
     - 16
     - ``axi_clk``
     - write byte address (bits 1:0 ignored)
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``axi_clk``
     - write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - ``axi_clk``
     - write data ready
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - byte write mask (bit i for bits 8i+7:8i)
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``axi_clk``
     - write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - ``axi_clk``
     - write response ready
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - write response, OKAY (00) or SLVERR (10)
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``axi_clk``
     - read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - ``axi_clk``
     - read address ready
   * - ``s_axi_araddr``
     - in
     - 16
     - ``axi_clk``
     - read byte address (bits 1:0 ignored)
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``axi_clk``
     - read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - read data ready
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - read response, OKAY (00) or SLVERR (10)
   * - ``irq``
     - out
     - 1
     - ``axi_clk``
     - interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - ``clk``
     - test mode, which takes both resets straight from their pins; 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - scan chain inputs, used only once the chains are inserted
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - scan chain outputs, 0 in the RTL

The AXI4-Lite port has no ``AWPROT`` or ``ARPROT``. Keep ``scan_en`` and ``test_mode`` at 0 and
``scan_in`` at any value for functional verification.

Clocks
------

The block comes in two grades, which differ only in their clock periods. Ports, registers, the ID
and every number of cycles in this document are the same at both.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk``
     - ``axi_clk``
   * - 120 MHz
     - 8.333 ns
     - 16.666 ns
   * - 108 MHz
     - 9.259 ns
     - 18.518 ns

``axi_clk`` is ``clk`` divided by two outside the block, so each rising edge of ``axi_clk`` is also
a rising edge of ``clk``. A testbench drives ``axi_clk`` high on every other rising edge of ``clk``
and gives AXI signals on ``axi_clk`` edges only. Numbers of cycles below are of ``clk`` unless
stated.

Data input
----------

A word is transferred at a rising edge of ``clk`` at which ``din_valid`` and ``din_ready`` are both
high. ``din_ready`` does not depend on ``din_valid``, on the tag or on any line's state, so a line
that cannot take its words never stalls the port. The block buffers up to four words and judges
each word in transfer order against the state of its line, within 4 cycles after its transfer. A
dropped word's overrun flag is set within the same 4 cycles.

A block of a line is three words with indices 0, 1 and 2, in that order. Words of different lines
may be interleaved freely. Word i carries data bits 30·i to 30·i+29 of the block in its bits 29:0.
Each line holds up to two complete blocks that wait for processing. A word with index 3 marks the
end of a call. Its bits 29:0 are ignored, and it never sets the overrun flag, so the teardown of a
call raises no overrun interrupt.

.. list-table::
   :header-rows: 1

   * - Word for line l
     - Outcome
   * - Index 3, line l active or not
     - dropped, overrun flag of l left as it was; on an active line a partial block that was open
       is discarded, and the line waits for index 0
   * - Index 0, 1 or 2, line l not active (see Line life cycle)
     - dropped, overrun flag of l set
   * - Index 0, a free block slot
     - starts a block; a partial block that was open is discarded and the overrun flag set
   * - Index 0, both slots full
     - dropped, overrun flag set
   * - Index 1 after index 0, or index 2 after index 1
     - taken; index 2 completes the block
   * - Index 1 or 2 out of that order
     - dropped, overrun flag set, and the line waits for index 0

After an index-3 word in the middle of a block, the next index-0 word starts a block in the same
slot without setting the flag, because no partial block is open any more.

Codec highway
-------------

The highway offers one request per cycle at most, and may offer one in every cycle, for any mix of
lines. Each request is answered exactly four cycles after the edge at which the requester drives
it: a request driven after edge E0 is sampled at E1, and its answer is driven after E4 and held
for one cycle, until E5. ``hw_valid`` and ``hw_sample`` are 0 in every cycle that carries no valid
answer.

Timing
~~~~~~

.. code-block:: text

   edge          E0        E1        E2        E3        E4        E5
                 |         |         |         |         |         |
   clk           /~~~~\____/~~~~\____/~~~~\____/~~~~\____/~~~~\____/~~~~\______
   hw_req        __/~~~~~~~~~~\________________________________________________
   hw_slot       --X    l    X-------------------------------------------------
   request flop            [    l    ]
   lookup registers                  [ pointer ]
   addr0, csb0                       [ pointer ]
   dout0                                            [ data]
   hw_valid      ________________________________________/~~~~~~~~~\___________
   hw_sample     0000000000000000000000000000000000000000X    z    X00000000000

The rows from the request flop to ``dout0`` are inside the block. The request reaches the port at
most o after E0, and the requester samples the answer at E5 with o for its own side, so the answer
is at the port at most T - o after E4. T is the ``clk`` period and o the time outside the block.

.. list-table::
   :header-rows: 1

   * - Grade
     - T
     - o
     - Answer at the port after E4
     - Port to port, 4T - o + (T - o)
     - Four cycles
   * - 120 MHz
     - 8.333 ns
     - 5.40 ns
     - 2.933 ns
     - 30.87 ns
     - 33.33 ns
   * - 108 MHz
     - 9.259 ns
     - 6.0 ns
     - 3.259 ns
     - 34.30 ns
     - 37.04 ns

A testbench counts the latency from the edge after which it drives ``hw_req`` (E0) to the edge
after which ``hw_sample`` changes (E4), which is 4 at both grades.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - E0
     - the requester drives ``hw_req`` and ``hw_slot``
   * - E1
     - the request flop samples them, and the pointer lookup starts
   * - E2
     - the lookup is registered and drives the address of the output buffer (OB0 or OB1)
   * - E3
     - the output buffer macro registers the address; its data follows the falling edge
   * - E4
     - the sample register takes the data from the macro's pins and drives ``hw_sample`` and
       ``hw_valid``, for one cycle
   * - E5
     - the requester samples the answer

Answers
~~~~~~~

Each line plays its blocks in order, 12 samples per block, z(0) first. A line has two output
buffers, used alternately. A request for line l is answered as follows.

.. list-table::
   :header-rows: 1

   * - State of line l
     - Answer
   * - The buffer being played holds a block
     - the block's next sample with ``hw_valid`` high; after the 12th sample the buffer is empty and
       the other buffer is played next
   * - The buffer being played is empty
     - 0 with ``hw_valid`` low; the next request asks for the same sample. The line's underrun
       flag is set only if the line is armed (see below)
   * - Core in reset
     - 0 with ``hw_valid`` low; no flag is set

A line is armed from the moment its first block after the initialisation becomes playable while
the line is active, until the line is disabled, initialised again or the core is reset. The
underrun flag therefore reports only a running call that ran dry. An idle line, a line whose first
block has not yet been produced, and a disabled line that has played out its last block answer
empty without setting the flag.

Host interface
--------------

Transfers
~~~~~~~~~

The slave handles one access at a time, from its address handshake to its response handshake.

- ``s_axi_awready`` and ``s_axi_wready`` rise together after a rising edge of ``axi_clk`` at which
  ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high and the slave is idle, and stay high for one
  cycle. A master must therefore offer the address and the data together.
- ``s_axi_arready`` rises after a rising edge at which ``s_axi_arvalid`` is high, the slave is idle
  and no write is offered (both ``s_axi_awvalid`` and ``s_axi_wvalid`` high), and stays high for
  one cycle. A write and a read offered in the same cycle are taken write first.
- The response (``s_axi_bvalid`` or ``s_axi_rvalid``) follows the handshake and is held until the
  master takes it. Only then is the next access taken.
- The slave starts no access while either domain is in reset or the core holds the host port for
  a reset (see Resets), so every ready signal then stays low. It also starts none after a
  host-domain reset until an access that the core was still answering has been withdrawn, which
  takes at most 16 cycles after ``axi_rst_n`` rises.

For a host-domain register, ``s_axi_bvalid`` or ``s_axi_rvalid`` rises at the handshake edge, so
the master can take the response at the next edge. A core register, an address
that answers SLVERR, and a window of a line that is not busy are answered within 5,000 cycles. A
window access of a busy line waits until the line is not busy, which takes at most three steps of
the pipeline and the line's initialisation. Every access is answered within 10,000 cycles.

Responses
~~~~~~~~~

The response is SLVERR for an address outside the map below, for a write to a read-only location,
and for an access that the core could not answer because it entered reset. The address is checked
first, so a write to a read-only location answers SLVERR even with ``s_axi_wstrb`` at 0. Every
other access answers OKAY. ``s_axi_wstrb`` is a byte mask everywhere: a byte whose strobe is 0 is
left as it was, and a write to a writable location with ``s_axi_wstrb`` at 0 changes nothing and
answers OKAY. In a write-1-to-clear register only the strobed bytes clear. Read data of an SLVERR
read is 0. Unused bits of a register read as 0 and ignore writes.

Host-domain registers
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 12 56

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x5050_4502
     - identification
   * - 0x0004
     - CONFIG
     - RO
     - N_STATES
     - bits 7:0 the number of search states (8, 12 or 16)
   * - 0x0008
     - STATUS
     - W1C, RO
     - 0
     - bit 0 CORE_RESET (W1C): set when the core leaves a reset, also at power-up; bit 1
       CORE_HOLD (RO): the core holds the host port for a reset or is in reset, which only a read
       that the core reset catches can show (see Resets)
   * - 0x000C
     - IRQ_ENABLE
     - RW
     - 0
     - bits 4:0 enable the interrupt for the IRQ_STATUS bits of the same number
   * - 0x0010
     - IRQ_STATUS
     - RO
     - 0
     - bit 0 any line's overrun flag, bit 1 any underrun flag, bit 2 any configuration-error
       flag, bit 3 any saturation flag, bit 4 CORE_RESET. Each bit follows the line flags one
       cycle late, so a read taken after a clearing write's response shows the clear.

These registers are reset by the host-domain reset alone.

Core registers
~~~~~~~~~~~~~~

Each pair of registers holds one bit per line: the LO register lines 0 to 31 (bit l), the HI
register lines 32 to 63 (bit l - 32). The flags are sticky: an event sets its line's bit, and
writing 1 clears it.

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 56

   * - Address
     - Name
     - Access
     - Content
   * - 0x0020, 0x0024
     - LINE_EN_LO, LINE_EN_HI
     - RW
     - line enables; writing 1 over 0 starts the line's initialisation and 0 disables the line
   * - 0x0028, 0x002C
     - LINE_ACTIVE_LO, LINE_ACTIVE_HI
     - RO
     - the line is enabled and initialised
   * - 0x0030, 0x0034
     - OVERRUN_LO, OVERRUN_HI
     - W1C
     - a data word of the line with index 0, 1 or 2 was dropped, or an index-0 word discarded a
       partial block
   * - 0x0038, 0x003C
     - UNDERRUN_LO, UNDERRUN_HI
     - W1C
     - a highway request found the buffer of an armed line empty (see Codec highway, Answers)
   * - 0x0040, 0x0044
     - CFGERR_LO, CFGERR_HI
     - W1C
     - a block of the line was discarded as a configuration error
   * - 0x0048, 0x004C
     - SAT_LO, SAT_HI
     - W1C
     - a block of the line was sent with a saturated branch on its path
   * - 0x0050, 0x0054
     - BUSY_LO, BUSY_HI
     - RO
     - the line has a block in flight or its initialisation pending

All core registers reset to 0 with the core reset. Reads of LINE_EN give the enables as the core
holds them, so they read 0 after a core reset.

Line window
~~~~~~~~~~~

Line l (0 to 63) has a window of 64 words at 0x4000 + 0x100·l. Two 16-bit values share a word, the
first in bits 15:0 and the second in bits 31:16. Coefficients are Q2.14 codes.

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 66

   * - Offset
     - Name
     - Access
     - Word i
   * - 0x00 + 4i, i = 0..23
     - G
     - RW
     - g(2i), g(2i+1): prefilter coefficients g(0) to g(47)
   * - 0x60 + 4i, i = 0..7
     - B
     - RW
     - b(2i+1), b(2i+2): precoder coefficients b(1) to b(16)
   * - 0x80 + 4i, i = 0..3
     - MASK
     - RW
     - mask bits 32i to 32i+31; bit m enables mu-law code m
   * - 0x90
     - K
     - RW
     - bits 6:0 the number of data bits used per block, 0 to 72 legal
   * - 0xA0 + 4i, i = 0..23
     - HIST
     - RO
     - y(-1-2i), y(-2-2i): the line's last 48 precoder outputs, y(-1) newest
   * - 0x94 to 0x9C
     - 
     - 
     - SLVERR

G, B and MASK are held in memory and keep their values through a core reset. They are not reset at
power-up either, so you write them before you enable the line. K resets to 0 with the core reset.
HIST reads 0 after the line's initialisation and holds y(11) .. y(-36) of the last block after each
block.

State window
~~~~~~~~~~~~

Line l has a read-only window of 16 words at 0x8000 + 0x40·l. Writes answer SLVERR.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Offset
     - Name
     - Content
   * - 0x00 + 4w, w = 0..5
     - PS1
     - y(2w), y(2w+1) of the last committed block
   * - 0x18, 0x1C
     - PS1
     - 0
   * - 0x20
     - PS2
     - bits 3:0 the committed end state, bits 31:16 the block count
   * - 0x24
     - PS2
     - bits 31:0 of the last winning metric
   * - 0x28
     - PS2
     - bits 3:0 bits 35:32 of the last winning metric
   * - 0x2C to 0x3C
     - PS2
     - 0

The line's initialisation sets every word of both windows' state to 0. Each block that is not a
configuration error then increments the block count (modulo 2^16) and rewrites PS1, PS2 and HIST.

A window access of line l waits while the line is busy, and the line starts no block while a host
access waits for it. An access that answers SLVERR does not wait.

Interrupt
~~~~~~~~~

``irq`` is the OR over bits 4:0 of IRQ_STATUS AND IRQ_ENABLE, from a register on ``axi_clk``. It
rises within 6 cycles after a flag or the core-reset bit is set while its enable is 1, and falls
within 6 cycles after the response of the write that clears the last enabled cause or its enable.

Line life cycle
---------------

A line carries a call from its enable to its disable.

1. The host writes the line's G, B, MASK and K while the line is disabled.
2. The host writes 1 to the line's LINE_EN bit. The initialisation waits until the line has no
   block in flight and then empties the line's input slots and output buffers, sets the highway to
   play buffer 0 from sample 0, clears the line's four flags, and sets the history, PS1 and PS2 to
   0. BUSY is 1 meanwhile, and LINE_ACTIVE becomes 1 at its end.
3. Once active, each complete block of three words is mapped, searched and filtered. A block that
   is a configuration error sets the CFGERR flag and produces no samples. Every other block
   produces 12 samples in the line's next output buffer, and sets the SAT flag if its winning
   metric is 2^36 - 1.
4. The host writes 0 to LINE_EN. LINE_ACTIVE falls at once, no new block starts, and a block in
   flight finishes and can still be played. Words for the line are dropped.

Writing 1 over 1 changes nothing. Writing 0 while the initialisation is pending cancels it. The
block rate is one block every 2,400 cycles or better with every line backlogged, and a line that
is ready starts its next block within 64 blocks of the other lines.

Expected samples
~~~~~~~~~~~~~~~~

Model each line from its initialisation with ``reset_line_state()`` and call
``process_block(N_STATES, config, state, word0, word1, word2)`` for each complete block in the
order of its third word, with N_STATES from CONFIG and the line's G, B, MASK and K as ``config``.
The result gives the configuration error, the saturation flag, the 12 samples and the line's next
state, whose history, committed block, end state, count and metric are what HIST, PS1 and PS2 read
after that block. The package's ``*_word`` functions give the window words.

Resets
------

Each reset is sampled by a synchroniser in its own domain, so it takes effect two or three edges
after the pin changes. A reset of one domain leaves the other domain running.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - 
     - Core reset (``rst_n``)
     - Host-domain reset (``axi_rst_n``)
   * - Entry
     - The core holds the host port from the edge after the first edge at which ``rst_n`` is
       low, waits until no host access is outstanding, then resets. Within 16 cycles after that
       first edge, ``din_ready`` and the AXI ready signals are low and the highway answers no
       request. A low over one rising edge of ``clk`` is enough.
     - Immediate, at the synchroniser.
   * - Length
     - at least four cycles, and until ``rst_n`` is high again
     - while ``axi_rst_n`` is low, which must be over at least three rising edges of
       ``axi_clk``
   * - Cleared
     - LINE_EN, LINE_ACTIVE, BUSY, every flag, every K, the input buffer and slots, the highway
       pointers and output buffers (now empty)
     - IRQ_ENABLE, CORE_RESET, ``irq``, and the access in progress, which gets no response
   * - Kept
     - G, B and MASK; HIST, PS1 and PS2 until each line's next initialisation; IRQ_ENABLE
     - all core state, lines, flags and windows
   * - Ports during the reset
     - ``din_ready`` low, highway requests answered 0 with ``hw_valid`` low, AXI ready signals
       low from the hold to the end of the reset
     - AXI ready signals low; ``din`` and the highway work on
   * - Host access caught by it
     - An access that the slave started before the hold began, or at its edge, is caught. One
       that the core has not performed is answered SLVERR and has no effect, and one that it has
       performed answers normally. A read of STATUS that is caught may show CORE_HOLD set.
     - A write that the core has not performed is cancelled. One that it has performed stays. A
       write whose ``s_axi_awready`` and ``s_axi_wready`` were high when the reset cut its
       handshake may be performed or not. A write is never performed in part.
   * - After the reset
     - Within 16 cycles after ``rst_n`` rises, ``din_ready`` rises, the host port takes
       accesses again and CORE_RESET is set, so ``irq`` rises if bit 4 is enabled. The host
       writes K again and enables its lines.
     - CORE_RESET is not set, unless a core reset took place during the host-domain reset. A
       core reset after which ``din_ready`` has risen again before the third rising edge of
       ``axi_clk`` after ``axi_rst_n`` falls leaves it clear. Every other core reset during the
       host-domain reset sets it once both resets have ended.

No port takes a transfer while the logic behind it is in reset: ``din_ready`` is low, the AXI
ready signals are low and the highway answers no request. The first transfer after a reset is
taken normally: a word or a request in the first cycle after ``din_ready`` rises, or an AXI access
offered in the first ``axi_clk`` cycle after a reset pin rises (which waits until the ready signals
rise).

Order rules
-----------

Where two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - A host write to line l's window and a block of line l in flight
     - The write waits until the line is not busy, and no block of l starts meanwhile. Each block
       is computed wholly with the values before the write or wholly with those after it. A block
       in flight when the write is taken uses the old values, and a block whose third word is
       transferred after the write's response uses the new ones.
   * - A host read of HIST, PS1 or PS2 and a block of the same line
     - The read waits in the same way, so it sees the state after a whole number of blocks.
   * - A highway request and the prefilter write of the same output buffer
     - They never meet. The engine writes a buffer only while it is empty, and a block becomes
       playable only when all 12 samples are written, so a request gets either the first sample
       of a whole block or an empty answer.
   * - A data word and its line's enable
     - A word transferred before the enabling write is taken is dropped. A word transferred after
       LINE_ACTIVE reads 1 is framed as usual. Between the two the order is free: a word with
       index 0, 1 or 2 is dropped or framed, and the overrun flag may end set or clear.
   * - A data word and its line's disable
     - A word with index 0, 1 or 2 transferred after the disabling write's response is dropped
       with the overrun flag set, and a word with index 3 is dropped with the flag left as it was.
       Between the write being taken and its response the order is free. A block left in an input
       slot is discarded by the next initialisation.
   * - A highway request and its line's initialisation
     - Samples not played before the initialisation empties the buffers are lost. Until
       LINE_ACTIVE reads 1 a request may get an old sample or an empty answer.
   * - A highway request and the block that arms its line
     - The request gets the block's first sample, or an empty answer that leaves the underrun
       flag as it was.
   * - A highway request to an empty buffer and its line's disable
     - A request driven after the disabling write's response sets no flag. Between the write being
       taken and its response the order is free, and the underrun flag may end set or clear.
   * - A host access and either reset
     - No access is taken during a reset. For an access caught by a reset, see Resets.
   * - A flag set and cleared in the same cycle
     - The flag ends set, whether the clear is a host write of 1 or the line's initialisation.
   * - A write and a read offered in the same cycle
     - The write is taken first.
   * - LINE_EN written to 0 while the line's initialisation is pending
     - The initialisation is cancelled and the line stays inactive.
   * - Two blocks of different lines
     - Lines are independent. Blocks of one line are processed and played in order.

Timing bounds
-------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bound
   * - Highway request to answer
     - exactly 4 cycles, one answer per request
   * - Interval between block completions, every line backlogged
     - at most 2,400 cycles
   * - Response of a host-domain register
     - valid from the handshake edge of ``axi_clk``
   * - Response of any access
     - 10,000 cycles
   * - ``irq`` after its cause
     - 6 cycles
   * - ``din_ready`` and the AXI ready signals low, and no highway answer, after ``rst_n`` falls
     - 16 cycles

Earlier releases
----------------

In release 1.2 and earlier the ID register reads 0x5050_4501, and there is no end-of-call word. A
word with index 3 is dropped as any other index out of sequence is, and it sets its line's overrun
flag whether the line is active or not. Releases before 1.3 are timed at the 108 MHz grade alone.
