Runs 4 to 9: placement spread, port buffers and the ECO
=======================================================

These runs took the flow from the first routed layout toward closure on the 12-state netlist with
the kept test-mode selects (flow commits ``6820534`` to ``8183ff3``, 8 threads each). Slack is at
ss_100C_1v60 in functional mode, area without taps and fill, and hold buffers are a share of cell
area.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global-route overflow (tracks)
     - After detailed route
     - Final
     - Cells, hold buffers
   * - 4
     - baseline on the new RTL (80,217 cells after synthesis)
     - 9,415
     - WNS -0.024 ns, 957 slew pins
     - WNS -0.853 ns, TNS -10.8 ns, 491 slew, 9 capacitance
     - 127,803, 0.93%
   * - 5
     - placement density 0.45, survivor guides at 0.42 with 40 µm gaps, prefilter engine guided
       east, every port buffered
     - 24,554
     - WNS +0.135 ns, 439 slew
     - ECO stopped: slew 394 to 215 while setup fell to -1.01 ns
     - 0.69%
   * - 6
     - as run 5, the prefilter engine unguided
     - 17,840
     - WNS -0.001 ns, 213 slew
     - not taken: clock tree 6.1 ns deep, hold buffers 2.64%
     -
   * - 7
     - slew repair at global route with a 20% margin, ECO setup repair by sizing and buffering
       only
     - 4,380
     - WNS -0.709 ns, 631 slew
     - WNS -1.467 ns, TNS -11.1 ns, 127 slew, 2 capacitance
     - 131,924, 0.70%
   * - 8
     - the scheduler guided into the north notch between the macros
     - 16,557, in the notch
     -
     - stopped: 5.9 ns clock tree, 3,277 hold buffers at the clock tree
     -
   * - 9
     - run 7 with the ``axi_clk`` delay nets renamed for the power check
     - 5,380
     - WNS -0.572 ns, 406 slew
     - WNS -1.134 ns, TNS -5.1 ns, 81 slew
     - 131,177, 0.91%

Shift mode met setup in every run, and hold was met at ff_n40C_1v95 in both modes (about
+0.11 ns).

Cause. At a placement density of 0.60 the logic had filled only the west half of the core. Nets of
two to four pins were then routed at 2 to 3.7 times their length in the array's middle rows
(y from about 1,200 to 1,600 µm); a 531 µm net got 1,955 µm of wire, 63% of it on met1 and met2.
The west and east openings between the macros both lie in that band, so all traffic between the
west and east ports (the survivor exchange buses, the input unit to the scheduler, the scheduler to
the highway) runs through the array there. Spreading the cells cut the slew misses after detailed
routing from 957 to 439 at the same RTL, but the band remains. Each ECO round repairs the slew it
finds, and the nets it routes again are detoured through the same band, so slew falls round by
round while setup gets worse. The clock tree also swings between 9 to 14 levels (about 4.2 ns) and
15 to 21 levels (about 6 ns) on small changes; the deep trees cost setup and hold buffers.

Partial sign-off runs on these layouts:

.. code-block:: text

   r3 GDS, --only drc,lvs:    PASS lvs 11/11 (28 min), PASS drc 3/3 (56 min)
   run 8, --only slack,electrical,clocks,placement,routing,antenna,grid,macros:
        PASS placement, macros, grid, antenna, clocks 16/16, routing; port_buffers 0 ports unbuffered
        FAIL electrical: 181 slew pins at ss, 2 capacitance pins
        FAIL slack: setup/func/ss_100C_1v60 -1.307 ns (input unit to scheduler)
   run 8, --only power,ir:    PASS power 349.8 mW, PASS ir 0.68% on VPWR (12.2 mV), 0.66% on VGND
   run 9, --only slack,electrical:
        FAIL electrical: 162 slew pins at ss, 37 at tt, 10 at ff
        setup/func/ss_100C_1v60 -1.034 ns (PC0 read data to its wrapper flop), listed as open

Next. Move the traffic between west and east out of the array's middle rows, either by placing the
array so that its row gaps line up with the west and east openings, or by giving the scheduler the
plan's north position with a wider notch (a 166 µm notch overflowed in run 8); keep long nets off
met1 and met2; make each ECO round revertible; bound the clock tree's depth.
