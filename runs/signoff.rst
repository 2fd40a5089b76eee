Whole sign-off
==============

This run took the sky130hd block through every check of the sign-off command
(``signoff run signoff/manakin_rsp.toml --record``) on the final layout of
``layout_closing``: the RTL of commit cec8f05 and the flow and settings of commit d99ab7a.
Its figures are in ``runs/signoff.csv``. It took about 50 minutes at 10
cores, most of it in the DRC deck.

A first whole run an hour earlier, started by mistake while the post-route
round was rewriting ``final.def``, failed DRC and LVS on a GDS that no longer
matched the database, failed slew on two pins behind a router antenna
buffer, and found three npc.2 markers beside ``and2_0`` cells. The post-route
repair, the and2_0 padding and a consistent rebuild cleared all of these
(``runs/layout_eco.rst``, ``runs/layout_closing.rst``).

Result
------

::

    PASS  drc          3 of 3 items passed, 3119 s
    PASS  lvs          11 of 11 items passed, 1822 s
    PASS  slack        45 of 45 items passed, 392 s
    PASS  clocks       16 of 16 items passed, 550 s
    PASS  gatesim      24 of 24 items passed, 391 s
    PASS  rtl          7 of 7 items passed, 1070 s
    PASS  mutants      2 of 2 items passed, 660 s
    SIGNOFF PASS manakin_rsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - setup WNS, func / shift, ss_100C_1v60
     - +0.568 ns / +13.897 ns (``u_agu.delay_window[3]`` into a lane multiplier)
   * - hold WNS, func, ss / tt / ff
     - +0.470 / +0.244 / +0.133 ns (shift mode the same)
   * - clocks (sign-off's own: registers only), ss
     - clk mean arrival 3.713 ns, skew 0.402 ns; port registers within 0.180 ns of the mean
   * - power, tt_025C_1v80, workload run
     - 101.5 mW, of which 83.6 mW in the SRAM macros (estimate)
   * - static IR drop, VDD / VSS
     - 0.049% (0.885 mV) / 0.052% (0.942 mV), limit 3%
   * - router markers, antennas, opens
     - 0, 0, 0
   * - coverage, lines / branches
     - 98.5% / 97.9%
   * - mutants, all / control
     - 28 of 30 / 20 of 20; survivors 17 and 27 change no port

What failed and what it points to
---------------------------------

Nothing failed in the sign-off command, so ``signoff/pending`` holds no row
of its checks. The record check was not applicable, since this run wrote
``runs/signoff.csv`` for the first time.

The project's own checks ran on the same final netlist (``make -k checks
SKY130_NETLIST=build/manakin_rsp/layout/final.v``, ``make layout-clocks
layout-utilization layout-check``). The reset check from an unknown start,
the scan shift through all eight chains, the IHP timing, the stream
comparison and the IHP netlist bench pass. The clock report fails on
insertion::

    clock   flops macros  early_ns   mean_ns latest_ns   skew_ns  slew_ns  result
    clk      7281     18     3.668     3.893     4.096     0.427    0.257  FAIL insertion over 3.5 ns
    pclk      262      0     1.328     1.342     1.363     0.034    0.176  PASS

That report still finds 377 drivers without parasitics (nets that carry the
name of their driving instance, which the SPEF reader drops), so its clk
figures may be slightly early. The miss stands in ``signoff/pending``.

Not checked
-----------

The SRAMs have only a typical timing view, so every figure on a path through
a bank and the macros' share of power and IR drop are estimates. DRC does
not check inside the SRAM macros (the kit's black boxes) and did not check
density. The ``rtl`` check rests 475 of its 23,239 compare points (the
butterflies' partial products) on 20,000 random cycles, not on a proof. The
IR drop is fed over all 153 met5 pin shapes of each rail, as for a block
joined to the chip's grid along its straps.
