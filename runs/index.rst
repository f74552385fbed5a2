Runs
====

Each row is a run that decided something. Its record is the file named in the first column.
Slack is at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold), in functional mode, from the flow's own
reports unless the row says sign-off. Area is standard-cell area without taps and fill. ``runs/signoff.csv`` holds the main figures of
the whole sign-off run, written by the sign-off command's ``--record``.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Router DRC
     - Area (mm²)
   * - ``r01_first_synthesis.rst``
     - ``240cc2c``
     - synthesis, 16 states
     - +0.96 (ideal clocks)
     - 0
     - +0.03
     -
     -
     - 1.10
   * - ``r02_first_layout.rst``
     - ``acc4908``
     - global route, 16 states
     - -0.136
     - -0.3
     - met
     - none against the tracks
     -
     - 1.32 (placement)
   * - ``r03_routed.rst``
     - ``ba0e26c``
     - GDS, 12 states
     - -1.865
     - -838
     - +0.135
     - none against the tracks
     - 0
     - 1.352
   * - ``r04_closure.rst``, run 9
     - ``8183ff3``
     - GDS, 12 states
     - -1.134
     - -5.1
     - +0.11
     - 5,380 tracks at global route
     - 0
     - about 1.44
   * - ``r05_signoff.rst``, run 10 (sign-off)
     - ``ae4f98d``
     - GDS and the whole sign-off
     - -1.516
     - -18.2
     - met
     - none against the tracks
     - 0
     - 1.441
   * - ``r06_floorplan.rst``, run 13
     - ``1f3858b``
     - GDS, 12 states
     - -0.575
     - -0.6
     - +0.121
     - 5,585 tracks at global route
     - 0
     - 1.466
   * - ``r06_floorplan.rst``, run 15 (sign-off slack and electrical)
     - ``91f9c52``, three ECO rounds
     - GDS
     - +0.111
     - 0
     - +0.123
     - 5 tracks at global route
     - 0
     - 1.428
   * - ``r07_release.rst``, run 16 (whole sign-off)
     - ``8d6d085``
     - GDS and the whole sign-off, from a clean checkout
     - +0.161
     - 0
     - +0.115
     - 6,512 tracks at global route, none after the ECO
     - 0
     - 1.466
   * - ``r07_release.rst``, run 17 (whole sign-off, release 1.0)
     - ``f02aa1b``
     - GDS and the whole sign-off, from a clean checkout
     - +0.161
     - 0
     - +0.115
     - as run 16 (bit-identical layout)
     - 0
     - 1.466
   * - ``r08_recovery.rst``, runs 19 to 28 (settings on release 1.0's netlist)
     - ``1ce6829`` with each run's setting
     - global route
     - -1.163 to +0.323
     -
     -
     - runs 19 and 20 overflowed
     -
     - 1.429 to 1.473
   * - ``r08_recovery.rst``, run 36 (clock-gated netlist, sign-off subset)
     - ``94c8932``
     - GDS, sign-off slack, electrical, power and goals
     - +0.245 (sign-off)
     - 0
     - +0.132 (sign-off)
     - none after the ECO
     - 0
     - 1.352
   * - ``r08_recovery.rst``, run 37 (whole sign-off, release 1.1)
     - ``0c151e3``
     - GDS and the whole sign-off, from a clean checkout
     - +0.245 (sign-off)
     - 0
     - +0.132 (sign-off)
     - as run 36 (same layout)
     - 0
     - 1.352
   * - ``r09_release.rst``, runs 39 to 47 (repeater removal, area recovery, incremental
       global-route repair, scan enable tree)
     - ``466fe0f`` with each run's change
     - placement to the ECO
     - -0.106 to +0.201 (routed, before the ECO)
     -
     -
     - none
     - 0
     - 1.336 to 1.343
   * - ``r09_release.rst``, run 48 (committed flow)
     - ``46bf1f2``
     - GDS
     - +0.060
     - 0
     - +0.129
     - none after the ECO
     - 0
     - 1.338
   * - ``r09_release.rst``, run 49 (whole sign-off, recorded)
     - ``faa531b``
     - the whole sign-off of run 48's layout
     - +0.102 (sign-off)
     - 0
     - +0.136 (sign-off)
     - as run 48 (same layout)
     - 0
     - 1.3375
   * - ``r09_release.rst``, run 50 (release 1.1)
     - ``831921c``
     - GDS and the whole sign-off, from a clean checkout
     - +0.102 (sign-off)
     - 0
     - +0.136 (sign-off)
     - as run 48
     - 0
     - 1.3375
   * - ``r10_spares.rst``, runs 51 to 55 (spare cells, closure)
     - working trees before ``c9b5dbd`` (runs 51 to 54), ``c9b5dbd`` (run 55)
     - GDS
     - -0.004 to +0.133
     - 0
     - +0.128 to +0.132
     - global routes, 225 to 514 slew pins
     - 0
     - 1.358 to 1.389 with spares
   * - ``r10_spares.rst``, run 56 (release 1.2 layout)
     - ``1711e8d``
     - GDS
     - +0.045
     - 0
     - +0.130
     - 160 slew pins after detailed routing
     - 0
     - 1.355 with spares
   * - ``r10_spares.rst``, run 57 (release 1.2, recorded)
     - ``d199035``
     - the whole sign-off with ``--record``, ``SIGNOFF PASS``
     - +0.048 (sign-off)
     - 0
     - +0.136 (sign-off)
     - as run 56
     - 0
     - 1.3549 with spares
   * - ``r10_spares.rst``, run 58 (release 1.2)
     - ``c4222ef``
     - GDS and the whole sign-off, from a clean checkout
     - +0.048 (sign-off)
     - 0
     - +0.136 (sign-off)
     - as run 56
     - 0
     - 1.3549 with spares
   * - ``r11_eco.rst``, runs 59 to 65 (release 1.2.1)
     - working trees of the ECO's branches; the last edit list is ``f731401``
     - metal-only ECO on run 56
     - -1.948 to +0.045
     - 0
     - +0.128
     - 17 to 21 nets routed again
     - 0 (run 60: 1)
     - as run 56
   * - ``r11_eco.rst``, run 63 (release 1.2.1, partial sign-off)
     - ``f731401``
     - eight checks of ``signoff/ppe_eco1.toml``; electrical failed
     - +0.048 (sign-off)
     - 0
     - +0.136 (sign-off)
     - as run 56
     - 0
     - as run 56
   * - ``r11_eco.rst``, runs 66 to 70 (release 1.2.1)
     - ``40baf7d`` (run 70's edit list)
     - metal-only ECO on a rebuilt release 1.2 database
     - +0.045
     - 0
     - +0.128
     - 27 to 28 nets routed again
     - 0
     - as run 56
   * - ``r11_eco.rst``, run 71 (release 1.2.1, whole sign-off, recorded)
     - ``d365d0f``, recorded as ``18d43cf``
     - ``SIGNOFF PASS`` under ``signoff/ppe_eco1.toml``
     - +0.047 (sign-off)
     - 0
     - +0.136 (sign-off)
     - 28 nets routed again
     - 0
     - 1.3549 with spares
   * - ``r11_eco.rst``, run 72 (release 1.2.1, release run)
     - ``18d43cf``
     - ``make signoff`` from a clean clone: both configurations ``SIGNOFF PASS``
     - +0.047 (sign-off)
     - 0
     - +0.136 (sign-off)
     - as run 71
     - 0
     - as run 71
   * - ``r12_grade120.rst``, run 74 (release 1.3, 120 MHz constraints)
     - ``c5f8636``
     - placement; synthesis 83,139 cells
     - -1.457
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
   * - ``r12_grade120.rst``, runs 75 to 77 (retiming)
     - working trees before ``971e42e`` (runs 75 and 76), ``971e42e`` (run 77)
     - placement; synthesis 82,751 cells (run 77)
     - -1.377 to -0.052
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
   * - ``r12_grade120.rst``, run 78 (retimed layout)
     - ``971e42e``
     - the ECO, 8 threads
     - +0.016
     - 0
     - +0.111
     - not recorded; 2 slew pins at the end
     - not recorded
     - 1.381 with spares
   * - ``r12_grade120.rst``, run 79 (sign-off slack and electrical)
     - ``971e42e``, run 78's layout
     - sign-off slack, electrical, lock, design and bench; electrical failed
     - -0.008 (sign-off, ``func120``)
     - not recorded
     - +0.112 (sign-off)
     - as run 78
     - as run 78
     - as run 78
   * - ``r12_grade120.rst``, runs 80 and 81 (clock tree study)
     - working trees on release 1.2's floorplan
     - clock trees of five placement seeds (run 80); three flow attempts through the ECO (run 81)
     - not recorded; ECO dips to -0.352 and -0.473 (run 81)
     - not recorded
     - not recorded
     - not recorded; 403 slew pins after detailed routing (run 81, attempt 3)
     - not recorded
     - not recorded
   * - ``r12_grade120.rst``, runs 82 and 83 (clock gates split)
     - ``ecc060e``, the cluster-size trial from a working tree (run 83)
     - clock tree (run 82); detailed route, stopped (run 83)
     - -0.822 (run 83)
     - not recorded
     - not recorded
     - not recorded; 706 slew violations after detailed routing (run 83)
     - not recorded
     - not recorded
   * - ``r12_grade120.rst``, run 84 (clock gates split, cluster size 20)
     - ``ecc060e``, sink cluster size 20
     - ECO
     - -0.469 (+0.059 routed)
     - -2.1
     - +0.122
     - not recorded; 500 slew pins after detailed routing
     - not recorded
     - 1.435 with spares
   * - ``r12_grade120.rst``, run 85 (clock gates split, cluster size 28)
     - ``ecc060e``, sink cluster size 28
     - global route
     - -0.233
     - -0.2
     - not recorded
     - not recorded; 415 slew pins
     - not recorded
     - not recorded
   * - ``r12_grade120.rst``, runs 86 and 87 (split taken back)
     - ``4a37cb5`` with the ECO's setup repair below its margin
     - ECO; sign-off slack and electrical (run 87), both failed
     - +0.023; -0.009 (sign-off, ``func120``)
     - 0
     - +0.111; +0.112 (sign-off)
     - not recorded; 212 slew pins after detailed routing, 2 after the ECO
     - not recorded
     - 1.381 with spares
   * - ``r12_grade120.rst``, runs 88 to 90 (detour and clock skew)
     - run 86's database in scratch copies
     - routing of one net again (run 88); ECO margins of 0.08 and 0.1 ns with sign-off slack and
       electrical (run 89); two clocks skewed (run 90)
     - +0.021 and -0.011 (sign-off, run 89); +0.045 (run 90)
     - 0
     - +0.111
     - not recorded
     - not recorded
     - 1.381 with spares
   * - ``r12_grade120.rst``, runs 91 and 92 (release 1.3's layout)
     - ``310b649`` on run 86's routed database (run 91); ``db30feb`` from synthesis (run 92)
     - final; sign-off slack and electrical passed (run 91)
     - +0.045; +0.012 (sign-off, ``func120``)
     - 0
     - +0.111; +0.112 (sign-off)
     - not recorded; 212 slew pins after detailed routing, none after the ECO
     - not recorded
     - 1.367, and 0.0147 of spares

   * - ``r13_reset_mend.rst``, run 95 (release 1.3 built again)
     - ``f5c6baa``
     - final
     - +0.045
     - 0
     - +0.111
     - not recorded; 212 slew pins after detailed routing
     - 0
     - 1.381 with spares
   * - ``r13_reset_mend.rst``, runs 96 and 97 (mended RTL, detour in the ECO)
     - ``7e9d650``; run 97 without the clock skews
     - final
     - +0.086 routed; -0.607 after the ECO
     - -18.4 after the ECO
     - +0.118
     - not recorded; 293 slew pins after detailed routing, 2 after the ECO
     - 0
     - 1.418 with spares
   * - ``r13_reset_mend.rst``, runs 98 and 99 (detours routed again)
     - run 97's database (run 98); ``7868f42`` on run 96's routed database (run 99)
     - ECO
     - +0.145; +0.108
     - 0
     - +0.117; +0.118
     - not recorded; no pin over a limit
     - 0
     - 1.418 with spares
   * - ``r13_reset_mend.rst``, runs 100 and 101 (release 1.3.1's layout and sign-off)
     - ``cfd6069``, recorded as ``f74a660``
     - final; whole sign-off, ``SIGNOFF PASS`` (run 101)
     - +0.108; +0.260 (sign-off, ``func120``)
     - 0
     - +0.118; +0.127 (sign-off)
     - not recorded; 293 slew pins after detailed routing, none after the ECO
     - 0
     - 1.4036, and 0.0147 of spares
   * - ``r13_reset_mend.rst``, run 102 (release run)
     - ``f74a660``, clean clone
     - whole sign-off, ``SIGNOFF PASS``; project checks but ``check-targets`` passed
     - +0.260 (sign-off, ``func120``)
     - 0
     - +0.127 (sign-off)
     - not recorded; 293 slew pins after detailed routing, none after the ECO
     - 0
     - 1.4036, and 0.0147 of spares
   * - ``r14_route_sizing.rst``, run 103 (release 1.3.1 built again)
     - ``8952ba8``
     - final
     - +0.108
     - 0
     - +0.118
     - not recorded; 293 slew pins after detailed routing
     - 0
     - 1.418 with spares
   * - ``r14_route_sizing.rst``, runs 104 to 108 (taller and sparser survivor guides)
     - ``8952ba8`` with the guide settings in scratch clones
     - final
     - -0.087 to +0.089 after the ECO
     - -0.1 to 0 after the ECO
     - +0.114 to +0.131
     - 6,850 to 19,572 tracks over the adjusted capacity; 76 to 241 slew pins after detailed routing
     - 0
     - 1.363 to 1.394
   * - ``r14_route_sizing.rst``, runs 109 and 110 (driver sizing on the global routes)
     - ``c0289cd`` in scratch clones; run 110 with 1.3 times taller guides
     - final
     - +0.141; +0.082
     - 0
     - +0.117; +0.125
     - 13,428 and 8,855 tracks over the adjusted capacity; 90 and 57 slew pins after detailed
       routing
     - 0
     - 1.420; 1.364
   * - ``r14_route_sizing.rst``, run 111 (release 1.3.2's layout)
     - ``c0289cd``
     - final
     - +0.141
     - 0
     - +0.117
     - 13,428 tracks over the adjusted capacity; 90 slew pins after detailed routing, none after
       the ECO
     - 0
     - 1.420 with spares
   * - ``r14_route_sizing.rst``, run 112 (sign-off of run 111's layout, stopped)
     - ``76ebcfb``
     - whole sign-off, stopped after ``electrical`` failed on one pin at 0.5016 ns
     - +0.141
     - 0
     - +0.117
     - 13,428 tracks over the adjusted capacity; 90 slew pins after detailed routing
     - 0
     - 1.420 with spares
   * - ``r14_route_sizing.rst``, runs 113 and 114 (buffering margin of the ECO)
     - ``fde1cde`` with 2% and 5% in scratch clones
     - final; sign-off's parasitics, electrical and slack checks on run 114
     - +0.134; +0.142, and +0.247 (sign-off, ``func120``)
     - 0
     - +0.118; +0.117
     - 90 slew pins after detailed routing, none after the ECO
     - 0
     - 1.420 with spares
   * - ``r14_route_sizing.rst``, runs 115 and 116 (release 1.3.2's layout and sign-off)
     - ``b61f93c``; run 116 in a clean clone of ``0beb9af``, recorded as ``496594f``
     - final; whole sign-off, ``SIGNOFF PASS`` (run 116)
     - +0.142; +0.247 (sign-off, ``func120``)
     - 0
     - +0.117; +0.126 (sign-off)
     - 13,428 tracks over the adjusted capacity; 90 slew pins after detailed routing, none after
       the ECO
     - 0
     - 1.4054, and 0.0147 of spares
   * - ``r14_route_sizing.rst``, run 117 (release run)
     - ``496594f``, clean clone
     - whole sign-off, ``SIGNOFF PASS``; project checks but ``check-targets`` passed
     - +0.247 (sign-off, ``func120``)
     - 0
     - +0.126 (sign-off)
     - 90 slew pins after detailed routing, none after the ECO
     - 0
     - 1.4054, and 0.0147 of spares
