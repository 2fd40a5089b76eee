Release 1.2: clock gates at the SRAM clock pins
===============================================

Release 1.2 gates the clock of each sky130 macro port and changes nothing
else: release 1.1's RTL is synthesized with the gated memory wrappers of
``rtl/kit/sky130_gated`` (``build/r12/files_sky130.f``), and the layout is a
new build with release 1.1's outline, pins and power grid. The IHP kit layer
and the IHP reference are release 1.1's. ``make signoff-r12`` builds and
signs it off alone, and ``make signoff`` runs it after releases 1.0 and 1.1.

Port duty on the workload
-------------------------

The duty was read from the activity that sign-off's power check used on
release 1.1's final netlist (run ``signoff_ff73586``, the workload run of the
bench at 12.5 ns), with ``scripts/power_split.py``. A port is enabled in a
cycle when its chip select is low.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Macro
     - Write port (``csb0`` low)
     - Read port (``csb1`` low)
   * - each of ``u_cube.g_bank[0..7].u_sram.u_macro``
     - 12.78%
     - 12.78%
   * - ``u_pair.u_list.u_macro``
     - 0.06%
     - 0.06%

Every cube bank is written and read equally often in the workload (each
butterfly reads and writes back one word a cycle, and the input writes as
many words as the CFAR reads), so both ports of every bank have the same
duty. Release 1.1 clocked all 18 pins on every cycle.

Review and tests
----------------

The plan was reviewed before the RTL was written (``doc/design_review.rst``,
G1 to G8: two medium findings, six low, none that fails outright). The two
medium ones asked for a check that tells a gated macro clock from a free one
and for the power figure to be read as an estimate on the macros' typical
view. The memory wrapper bench (``tests/sram_wrapper_tb.sv``, ``make
check-sram-wrappers``) runs both wrapper sizes against a reference memory,
with reads in the first cycle after reset, writes read back in the next
cycle, reads and writes in one cycle, back-to-back reads, long idle gaps and
reset pulses in mid-traffic, then 6,000 random cycles. It drives the ports
directly or from flops loaded at the rising edge, and on the gated folder it
counts the rising edges at every macro clock pin against the cycles with the
port enabled, with the chip select low at each edge.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Wrapper bench run
     - Result
   * - free-clock folder, direct and flop drive, seeds 1 to 3
     - 6 of 6 pass
   * - gated folder, direct and flop drive, seeds 1 to 3, edges counted
     - 6 of 6 pass
   * - read gate enabled by ``wr_en``
     - fails (data)
   * - read gate always enabled
     - fails (edge count only)
   * - read data register loaded on every cycle
     - fails (data through a reset)

The same bench passed under Verilator on both folders while it was written.
A gated clock made 100 ps late in a scratch copy failed with the flop drive
and passed with the direct drive, which is why both drives run.

Layout
------

The layout runs the stages of ``flow/`` in ``build/r12/layout`` with release
1.1's core (775 rows of 6,874 sites) and with every signal pin copied from
release 1.0's floorplan, which ECO 1 kept. The floorplan, scan and placement
scripts gained release 1.2's steps: the scan stage counts the gates that
clock SRAM pins alone apart from those that ``test_mode`` must open, the
placement puts each macro gate just outside the halo, level with its clock
pin, and the clock tree stage gives each macro gate a leaf of its own, as
each macro pin had before. Rebuilt with these scripts, release 1.0's
databases came out byte for byte as before (``2_place.odb`` and
``final.def``), and release 1.2's final DEF was the same on two checkouts.

The first build, at release 1.0's target density of 0.6, met timing but left
eight pins over the slew limit of 0.75 ns: the post-route round's buffers on
four bank write-address nets (``bank_wr_addr[50]`` among them) were routed
round bank 1, 2.2 mm of wire between cells 0.3 mm apart. Global routing had
found the channels between the west banks over their adjusted capacity by
2,324 tracks, against 1,365 on release 1.0, with the CFAR's window registers
placed in channel 3. Two rounds of repair on the extracted wires routed the
new buffers round the bank again and made it worse, and routability-driven
placement gave the same placement. A target density of 0.5 left more of the
channels to the bank buses and cleared it.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Build
     - Tracks over capacity (global route)
     - Pins over the slew limit (final)
     - Setup WNS ss (layout's own timing)
     - clk insertion / skew (clock report)
   * - density 0.6
     - 2,324
     - 8 (up to 1.96 ns)
     - +0.181 ns
     - 3.190 / 0.497 ns
   * - density 0.6, two slew rounds after routing
     - 2,324
     - 6 (up to 4.13 ns)
     - -0.659 ns
     - not run
   * - density 0.6, routability-driven placement
     - 2,324 (same placement)
     - 8
     - +0.181 ns
     - 3.190 / 0.497 ns
   * - density 0.5 (release 1.2)
     - 702
     - 0
     - +0.899 ns
     - 3.384 / 0.514 ns

Sign-off's slack, clocks and electrical checks on the first build
(``--only slack,electrical,clocks``, run ``r12_density06``) passed slack (setup +0.456 ns, hold
+0.092 ns) and clocks, and failed electrical on those eight pins.

Clock tree
----------

Every macro clock pin is driven by its gate (the clock report lists the 18
pins with their driver), and the pins arrive at 2.870 to 3.124 ns at
ss_100C_1v60, at the early end of the registers' window (mean 3.167 ns) as
the post-route round intends: SRAM leaves are padded 0.15 ns short of the
others, because their read paths start at the falling edge. The tree has one
second tap front (``clk_tap_west_6_b``).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Own clock report, ss_100C_1v60
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - clk insertion (limit 3.5 ns)
     - 3.107 ns
     - 3.256 ns
     - 3.384 ns
   * - clk skew (limit 0.6 ns)
     - 0.427 ns
     - 0.575 ns
     - 0.514 ns
   * - pclk insertion / skew
     - 1.029 / 0.079 ns
     - 1.153 / 0.197 ns
     - 1.061 / 0.092 ns
   * - macro clock pins (rising edge)
     - not listed
     - not listed
     - 2.870 to 3.124 ns

The skew was aimed at release 1.0's 0.427 ns and came to 0.514 ns, within the
limit. The latest sink is a CFAR register behind a copy of
``u_cfar.u_step_gate``, as in release 1.0, but its leaf
(``clk_leaf_central_7_295``) drives 16 gate copies at 0.134 pF and reaches
them at 2.853 ns, where release 1.0's latest leaf drove 9 at 0.089 pF and
reached them at 2.622 ns. At the target density of 0.5 the gate copies of
the CFAR lie further apart, so the leaf groups of up to 16 within 250 um are
heavier. The padding brings the other leaves up to that latest one less
0.1 ns, in steps of at least 0.19 ns, so the skew keeps the same make-up as
in release 1.0 and the insertion rose with the latest leaf. Smaller leaf
groups behind the gate copies are the next step for the tree; they were not
tried in this release.

Power
-----

Sign-off's power check runs the workload on the final netlist at
tt_025C_1v80 with extracted parasitics and adds 5 mW for each macro (45 mW).
The split below is ``scripts/power_split.py`` on the power check's
``power/instances.tsv`` of each run: the macros' Liberty share (their clock
pins above all), the clock network (trunk, taps, leaves, pads, clock gates
and the pclk tree), the flops, and the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - mW at tt_025C_1v80, workload
     - Release 1.1 (run ``signoff_ff73586``)
     - Release 1.2 (run ``signoff_r12``)
   * - macros, 5 mW each (sign-off settings)
     - 45.00
     - 45.00
   * - macros, Liberty share
     - 38.61
     - 4.71
   * - clock network
     - 15.63
     - 16.44
   * - flops
     - 8.03
     - 8.04
   * - rest (logic, buffers, ties, diodes)
     - 4.04
     - 4.01
   * - total (sign-off's ``power_mw``)
     - 111.30
     - 78.20

The macros' Liberty share fell by 33.9 mW, as the duty predicts: 12.78% of
the 4.42 mW of each bank's free-running pins, and almost nothing of the
list's. The clock network grew by 0.82 mW: 0.95 mW more in pads (698
against 488, for the new tree), 0.04 mW in the 18 gates and 0.13 mW in other
clock cells, against 0.30 mW less in taps and leaves. The goal of 85 mW is met with 6.8 mW to spare.

This is what the macros' typical view counts. That view charges 13.81 pJ for
every clock edge of a bank and 9.59 pJ of the list, whether the port is
selected or not, and the silicon saving is smaller by what the macro's own
chip select already gates inside it, which the view does not give (review
finding G1).

Next largest consumers
~~~~~~~~~~~~~~~~~~~~~~

Beyond the 45 mW that the settings add for the macros, release 1.2 spends
16.4 mW in the clock network, 8.0 mW in the flops and 4.0 mW in the rest.
In the clock network the 314 leaves take 5.2 mW, the 698 pads 3.9 mW, the
1,441 clock gates 3.7 mW and the taps 2.5 mW. The pads exist only to balance
the leaves, so a tree that balances by construction, or one that pads with
fewer and smaller cells, would save most of their 3.9 mW. The flops' share
is mostly their clock pins, so gating more of the registers that still run
on the free clock although they load only now and then would cut it further. Neither was acted on in this release.

Sign-off
--------

``make signoff-r12 RECORD=1`` ran on a clean checkout of 9abddd6 (run
``signoff_r12``, 06:15 to 07:19 UTC for the sign-off command). It built
release 1.1's source copy, the gated file list and its netlist (31,185
cells), release 1.0's layout and ECO 1 for the pins and the [frozen] start,
and release 1.2's layout, whose final DEF equals the one built during the
work. Every check passed, and the command wrote ``runs/signoff.csv``::

    PASS  frozen       4 of 4 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  power        4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS manakin_rsp_r12: 30 passed; not applicable: rebuilt, levels, faults, record

The worst paths of the functional mode (``report.json``)::

    setup/func/ss_100C_1v60  1.0823 ns, u_cube.rd_data[17]$_DFFE_PP_/Q to u_cfar.new_power[14]$_DFF_P_/D
    setup/func/tt_025C_1v80  3.6795 ns, m_axis_tready to u_output.count[4]$_DFF_PN0_/D
    setup/func/ff_n40C_1v95  4.5117 ns, m_axis_tready to u_output.count[4]$_DFF_PN0_/D
    hold/func/ss_100C_1v60   0.49709 ns, u_pair.write_data[31]$_DFF_P_/Q to u_pair.u_list.u_macro/din0[31]
    hold/func/tt_025C_1v80   0.21342 ns, u_cfar.line_words[10][6]$_DFF_P_/Q to u_cfar.line_words[9][26]$_DFF_P_/SCD
    hold/func/ff_n40C_1v95   0.095813 ns, u_cfar.line_power[4][11]$_DFF_P_/Q to u_cfar.line_power[4][2]$_DFF_P_/SCD
    frozen: ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    goals:  power_mw 78.201 (at most 85)

Sign-off itemizes no gating check apart from setup and hold. The enable
slack of the clock gates comes from ``make layout-figures`` on the layout's
own extraction (run ``r12_figures``), with each SRAM gate beside its port's
chip select at ss_100C_1v60::

    gating all gates      setup +1.897 ns, hold +1.098 ns over 1441 gates   (ss_100C_1v60)
    gating all gates      setup +3.740 ns, hold +0.537 ns over 1441 gates   (tt_025C_1v80)
    gating all gates      setup +4.566 ns, hold +0.322 ns over 1441 gates   (ff_n40C_1v95)
    gating u_cube.g_bank[7].u_sram.u_read_gate.u_cell  setup +2.983 hold +4.502 ns; csb1 setup +3.805 hold +3.598 ns
    gating u_cube.g_bank[0].u_sram.u_read_gate.u_cell  setup +3.475 hold +4.033 ns; csb1 setup +3.909 hold +3.742 ns
    gating u_cube.g_bank[4].u_sram.u_read_gate.u_cell  setup +3.472 hold +4.033 ns; csb1 setup +4.401 hold +3.300 ns
    gating u_pair.u_list.u_read_gate.u_cell            setup +9.470 hold +1.796 ns; csb1 setup +9.935 hold +1.549 ns
    gating u_cube.g_bank[1].u_sram.u_write_gate.u_cell setup +10.352 hold +1.098 ns; csb0 setup +10.739 hold +0.902 ns

The read gates keep 2.98 to 4.31 ns, 0.15 to 1.16 ns less than their chip
selects, as review finding G3 expected, and the write gates take the bank
write enables straight from their registers (9.6 ns and more). The worst
read into a wrapper register keeps +3.294 ns at ss_100C_1v60 (bank 0).

The clock report's latest macro pins (``make r12-layout-clocks``)::

    macro pin                                    driven by                     late_ns
    u_pair.u_list.u_macro/clk0                   sdlclkp_4                       3.124
    u_cube.g_bank[0].u_sram.u_macro/clk1         sdlclkp_4                       3.063
    u_cube.g_bank[7].u_sram.u_macro/clk0         sdlclkp_4                       3.060
    ...
    u_cube.g_bank[6].u_sram.u_macro/clk0         sdlclkp_4                       2.870

Release bars
------------

``signoff run signoff/manakin_rsp_r12.toml --release --out
build/signoff-runs/r12_release`` ran next on the same build (07:19 to 08:22
UTC), while the own checks were still running::

    PASS  lvs          11 of 11 items passed, 2511 s
    PASS  drc          3 of 3 items passed, 3769 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS manakin_rsp_r12: 31 passed; not applicable: rebuilt, levels, faults

Own checks
----------

The own checks ran in the same ``make signoff-r12``, on the release 1.2
netlist and sources, with release 1.1's benches, cases and IHP reference::

    reset: PASS, 7 control outputs known in all 64 cycles after the release
    scan shift: PASS, 8 chains of 8338 flops shift intact at their reported lengths (302 to 1148), 2400 cycles
    ihp timing: PASS, worst slack clk setup +3.747, hold +0.011, recovery +11.674, removal +0.338 ns
    streams: PASS, all 72 case/seed runs matched (18 cases, back-pressure seeds 7 8 9 10 and output always ready),
        16800 beats equal cycle for cycle and to the expected beats
    bench: PASS, all 12 runs in 1138 s   (IHP reference netlist)
    drained perf: BENCH PASS             (gated RTL)
    dense pairing, LANES = 2: BENCH PASS (gated RTL)
    dense pairing, LANES = 1: BENCH PASS (gated RTL)
    clk      8036     18     2.870     3.167     3.384     0.514    0.231  PASS
    pclk      302      0     0.968     1.018     1.061     0.092    0.197  PASS
    PASS utilization: 45.71% of the core (45.0 +- 2.0) in final.def
    PASS: 0 failed                       (floorplan and scan check of the placed layout)
    Verdict: EQUIVALENT (exit 0) ... mode strict, register by register, scan_en=0   (make equiv-r12-final)
    sram wrappers: 12 of 12 runs PASS    (both kit folders, both drives, seeds 1 to 3)

The stream comparison is the evidence that release 1.2 behaves as release
1.1 (review finding G8): its routed netlist and release 1.1's IHP reference
netlist gave equal output streams, cycle for cycle, in every case and seed.
The equivalence proof ties the routed netlist to release 1.2's own RTL,
macros compared at their pins, so it also shows that every macro clock pin
is gated by its port's enable as in the RTL.

Hand-off
--------

``make handoff`` now builds release 1.2's views (release 1.1's with ``make
handoff-1.1``), and its check gained a comparison of the LEF's size and pins
with release 1.1's. On release 1.2's views (run ``handoff_12``)::

    handoff timing: PASS, 444 port checks at each of ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
    handoff sdc: PASS for both modes at each corner (func at ss: clk setup +0.900 ns, hold +0.523 ns)
    handoff abstract: PASS, die 3184.12 x 2129.76 um and 244 pins of the LEF found in the GDS
    handoff pins: PASS, 244 pins and the size 3184.12 x 2129.76 um equal build/eco1/handoff/manakin_rsp.lef's
    handoff faults: PASS, every part failed on its faulty input (the pins check on the LEF with clk moved 10 um)

The 18 new gates are listed in the integration notes' port note.

Not run or open
---------------

- The skew of 0.514 ns misses the aim of release 1.0's 0.427 ns, within the
  0.6 ns limit, and insertion rose to 3.384 ns of 3.5 (see Clock tree).
- The power figures rest on the macros' typical view, which charges every
  clock edge alike (G1).
- The 18 gates' enables are timed by the layout's own extraction in
  ``make layout-figures``; sign-off itemizes no gating check apart from
  setup and hold, and its setup and hold items pass at every corner.
- The wrapper bench ran under Verilator by hand while it was written, not in
  make.
- ``make signoff`` was not run in one piece on one checkout: releases 1.0
  and 1.1 passed on ff73586 and release 1.2 on 9abddd6. The scripts changed
  between them for release 1.2's steps only, and release 1.0's layout
  rebuilt with the later scripts was byte-identical.
