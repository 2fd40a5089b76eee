Hand-off views and their check
==============================

We built the hand-off views from the final layout of the baseline build
(``final.odb`` and ``final.gds`` of commit c98d216) with ``make handoff`` at
four layout threads, and checked them against each other. The whole target
takes about five minutes, of which the views take two.

Timing models against the block
-------------------------------

The check times each corner's model in a one-cell wrapper and the flat block
with its SPEF under the same port constraints. Our first comparison gave the
wrapper no derates, because the model had been written under the block's 5%.
Inputs then agreed within 38 ps, but every output of the model read 0.12 to
0.29 ns early on late paths and late on early ones, which is 5% of each
clock-to-output delay. Without derates on the block instead, the outputs
agreed within 9 ps and the inputs were off by up to 0.28 ns. So the models
keep the derates in their setup and hold checks and leave them out of their
clock-to-output arcs, which is right for a top that derates the model's
delays as it does its own cells. The check now gives both sides the same
derates, and ``doc/integration.rst`` tells the top to derate the model.

A model written by OpenROAD from the same DEF, SPEF and SDC at ss_100C_1v60
leaves the derates out of its checks as well, so its inputs read 0.09 to
0.28 ns optimistic against the derated block. We kept the layout tool's
models.

.. list-table::
   :header-rows: 1

   * - Corner
     - Port checks
     - Model optimistic, worst
     - Model pessimistic, worst
   * - ss_100C_1v60
     - 410
     - 1.5 ps (``s_axis_tdata[45]`` hold)
     - 38.3 ps (``m_axis_tready`` hold)
   * - tt_025C_1v80
     - 410
     - 0.8 ps
     - 18.4 ps
   * - ff_n40C_1v95
     - 410
     - 0.3 ps
     - 10.6 ps

Thirty of the 440 port checks have no path on either side (unused
``s_axis_tuser`` bits among them).

SDC and abstract
----------------

Each mode's SDC reads alone in a fresh OpenSTA session without a message::

    handoff sdc manakin_rsp_func.sdc: PASS, read alone, clk setup +1.240 ns, clk hold +0.545 ns, pclk setup +7.937 ns, pclk hold +0.542 ns at ss_100C_1v60
    handoff sdc manakin_rsp_shift.sdc: PASS, read alone, clk setup +15.707 ns, clk hold +0.545 ns, pclk setup +23.487 ns, pclk hold +0.542 ns at ss_100C_1v60
    handoff abstract: PASS, die 3167.56 x 2118.88 um and 244 pins of the LEF found in the GDS

The project's func SDC, read with the sign-off helper at ss_100C_1v60 alone,
gives the same clk slacks and pclk slacks 3 to 4 ps apart, because the helper
then picks the pclk reference pin at that corner only. The reference pins
are ``u_cfar.drain_left[2]$_DFFE_PN0P_/CLK`` for clk (mean arrival 3.138,
1.742 and 1.172 ns) and ``u_regs.apb_prdata[6]$_DFFE_PN0P_/CLK`` for pclk
(1.173, 0.633 and 0.422 ns) in both modes.

Faulty inputs
-------------

``make checks-handoff-faults`` failed each part once, as it should::

    handoff timing: FAIL, apb_paddr[10] setup pessimistic by 2.995 ns (block +23.889, model +20.894); apb_paddr[10] hold optimistic by 0.150 ns ...
    handoff sdc manakin_rsp_func.sdc: FAIL, line 14 reaches outside the file: ...; line 41 reaches outside the file: source /opt/signoff/sdc.tcl
    handoff abstract: FAIL, clk met3 (0.0 60.0 0.8 60.3) has no pin shape in the GDS; clk: no GDS label on its LEF shapes (met3)

Not checked
-----------

The SDC check reads each mode at ss_100C_1v60 only. The model check covers
the stream and APB ports, not the scan, test and reset ports. The netlist
with supply pins was not run through LVS, and the SRAM Liberty copies that
the flat block needs are not part of the hand-off folder.

Views of the release
--------------------

``make handoff`` on the build of the whole sign-off run (clean checkout of
commit 3a34efb) built every view into ``build/manakin_rsp/handoff`` and its
check passed::

    handoff: netlist
    handoff: slow
    handoff: typical
    handoff: fast
    handoff: func
    handoff: shift
    handoff timing: PASS, 410 port checks, model optimistic by 0.8 ps at most (s_axis_tdata[51] hold), pessimistic by 26.5 ps (apb_paddr[3] hold) at ss_100C_1v60
    handoff timing: PASS, 410 port checks, model optimistic by 0.6 ps at most (s_axis_tdata[63] hold), pessimistic by 15.0 ps (apb_paddr[3] hold) at tt_025C_1v80
    handoff timing: PASS, 410 port checks, model optimistic by 0.7 ps at most (m_axis_tready hold), pessimistic by 8.8 ps (apb_paddr[3] hold) at ff_n40C_1v95
    handoff sdc manakin_rsp_func.sdc: PASS, read alone, clk setup +0.500 ns, clk hold +0.522 ns, pclk setup +7.230 ns, pclk hold +0.660 ns at ss_100C_1v60
    handoff sdc manakin_rsp_shift.sdc: PASS, read alone, clk setup +15.962 ns, clk hold +0.522 ns, pclk setup +22.780 ns, pclk hold +0.660 ns at ss_100C_1v60
    handoff abstract: PASS, die 3184.12 x 2129.76 um and 244 pins of the LEF found in the GDS


Release 1.1
-----------

``make handoff`` now builds the views from the ECO 1 layout into
``build/handoff``, and its check covers all three corners and every port.
The first run on the ECO 1 views failed twice, and both faults were in the
check or the views, not in the block:

- Thirty port checks had no path on either side. They belong to inputs that
  drive nothing (``apb_paddr[1:0]``, ``apb_pwdata[31:20]``,
  ``s_axis_tuser[3]``), and the resets' hold side read -0.48 ns (``presetn``)
  and -0.34 ns (``rst_n``) in the block against no arc in the model, because
  the check's zero input delay makes a removal check that the constraints
  leave out on purpose. The check now leaves these out with their reason and
  requires that the model have no arc there either.
- The SDC written for the hand-off named the slow library in every
  ``set_driving_cell``, so it could not be read alone at tt or ff. The
  hand-off now writes the cell by name.

Then every part passed (``make handoff`` on the ECO 1 layout of commit
cf1a05d, with the scripts of 5b8cc0c)::

    handoff timing: PASS, 444 port checks, model optimistic by 1.4 ps at most (scan_in[4] hold), pessimistic by 26.5 ps (apb_paddr[4] hold) at ss_100C_1v60
    handoff timing: PASS, 444 port checks, model optimistic by 0.6 ps at most (scan_in[1] hold), pessimistic by 15.5 ps (apb_paddr[4] hold) at tt_025C_1v80
    handoff timing: PASS, 444 port checks, model optimistic by 0.7 ps at most (m_axis_tready hold), pessimistic by 8.8 ps (apb_paddr[4] hold) at ff_n40C_1v95
    handoff sdc manakin_rsp_func.sdc: PASS, read alone, clk setup +0.500 ns, clk hold +0.528 ns, pclk setup +5.338 ns, pclk hold +0.638 ns at ss_100C_1v60
    handoff sdc manakin_rsp_func.sdc: PASS, read alone, clk setup +3.686 ns, clk hold +0.222 ns, pclk setup +9.290 ns, pclk hold +0.279 ns at tt_025C_1v80
    handoff sdc manakin_rsp_func.sdc: PASS, read alone, clk setup +4.531 ns, clk hold +0.101 ns, pclk setup +10.960 ns, pclk hold +0.145 ns at ff_n40C_1v95
    handoff abstract: PASS, die 3184.12 x 2129.76 um and 244 pins of the LEF found in the GDS

The shift SDC passed at each corner as well. ``make checks-handoff-faults``
then saw each part fail on its faulty input (``handoff faults: PASS, every
part failed on its faulty input``).

The SDC check reads each SDC alone with the flat block's own extraction and
gives the worst slack of each clock as a sanity figure. It is not the
sign-off timing, which uses the command's own extraction and reads +0.723 ns
of setup slack at ss. The hand-off views were not run through LVS at a top.
