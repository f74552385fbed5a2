Runs 11 to 15: fixed outline, floorplan from the data flow, clock gates and test controls
=========================================================================================

These runs took the 12-state netlist of the frozen RTL (commit ``5e18a13``, 81,052 cells after
synthesis) through the new outline and guides, 8 threads each. Slack is at ss_100C_1v60 in
functional mode from the flow's own extraction, unless a row says sign-off. Overflow is the
global router's count of tracks over the adjusted capacity after its repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Detailed route
     - Final
     - Clock tree (clk)
   * - 10 (``ae4f98d``, reproduced)
     - baseline: old outline (53.5%), host and scheduler unguided
     - WNS -2.163 ns, TNS -54 ns, 20,943 tracks
     - 506 slew pins
     - WNS -1.630 ns, hold buffers 0.69%
     - 9 to 13 levels, 4.3 ns
   * - 11
     - fixed outline (55.02%), macro rows on the routing grid's mark; mapper and scheduler
       beside the west opening, host and AXI unit in the north notch
     - WNS -1.191 ns, TNS -9.9 ns, 22,678 tracks
     - not run
     - not run
     - 10 to 13 levels, 4.1 ns
   * - 12
     - as 11, input unit in the west guide, host below the north notch
     - WNS +0.098 ns, 10,745 tracks
     - WNS -0.202 ns, 641 slew pins
     - stopped in the ECO (setup -1.35 ns after its second round)
     - 9 to 13 levels, 4.0 ns
   * - 13
     - host beside the mapper and scheduler in the west guide
     - WNS -0.002 ns, 5,585 tracks
     - WNS -0.201 ns, 595 slew pins
     - WNS -0.575 ns, 2 slew pins (flow), hold buffers 2.46%
     - 15 to 20 levels, 6.1 ns
   * - 14
     - each clock gate moved to the middle of its registers before legalisation
     - WNS +0.115 ns, 2,579 tracks
     - WNS +0.017 ns, 633 slew pins
     - WNS +0.053 ns, hold buffers 0.74%; sign-off: setup +0.138 ns, hold +0.121 ns, 87 slew
       pins
     - 10 to 14 levels, 4.0 ns
   * - 15
     - slew and load of the test controls counted and repaired with their case analysis lifted
     - WNS +0.120 ns, 5 tracks
     - WNS +0.007 ns, 724 slew pins
     - WNS +0.049 ns, 7 slew pins, hold buffers 0.74%; sign-off: setup +0.111 ns, hold
       +0.123 ns, 7 slew pins
     - 10 to 14 levels, 4.0 ns

Cause. The placement map of run 12 (``scripts/placement_map.py``) showed the congestion at the
mouth of the north notch and along the strip between the north macros and the array. The nets
that the detailed router took at five to seven times their length (a 515 µm net got 2,963 µm of
wire, from a ``clkbuf_1``) were the outputs of the host's K file, 448 bits that the mapper's
multiplexer reads every cycle, and the per-line vectors between the host and the scheduler. With
the host, the scheduler, the mapper and the input unit in one guide beside the west opening, these
buses stay local, and the scheduler's read of the input slots, which had missed by 1.8 ns, meets.

The clock tree of run 13 had 15 to 20 levels where run 12 had 9 to 13 on nearly the same
placement. The tree builder reported that the clock reached a gate 1.9 ns before its last
register. The placer had left the search's ring gates at the array's south edge with their 256
and 768 registers spread to its north edge, and every survivor unit's window gate at a corner of
its unit. The builder then padded every branch to the depth behind the farthest gate. Moving each
gate to the middle of its registers before legalisation gave 10 to 14 levels and 4.0 ns, and
brought the hold buffers back from 7,517 to 2,318.

Sign-off on run 14 found 87 slew pins where the flow found 2. All of them were on the buffer tree
of ``scan_en``, which both modes hold constant by case analysis. The timer then gives those nets no
slew, so no repair saw them, while sign-off checks them like any other net. Lifting the case
analysis of ``scan_en`` and ``test_mode`` while slew and load are counted and repaired made the
flow's count equal sign-off's (7 and 7 in run 15). The ECO had brought the 724 slew pins down to
42 and then 7 in three rounds, so it may now take five.

.. code-block:: text

   run 14, signoff --only slack,electrical:
     FAIL  electrical  fail slew/func/ss_100C_1v60: 87 pins over; worst rebuffer64046/A 1.13 ns
     PASS  slack       setup_slack_ns=0.13829 hold_slack_ns=0.12146
   run 15, signoff --only slack,electrical:
     FAIL  electrical  fail slew/func/ss_100C_1v60: 7 pins over; worst load_slew90374/A 0.6135 ns
     PASS  slack       setup_slack_ns=0.11102 hold_slack_ns=0.12274

Not checked in these runs: the rest of the sign-off command, and the transient swings of setup
inside the ECO rounds (-0.43 and -0.64 ns at the start of rounds 2 and 3 of run 15, which the last
round's repair recovered). The runs with the new host read return and underrun arming follow in
the next record.
