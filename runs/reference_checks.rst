Netlist and reference checks
============================

These runs put the sky130 netlists of Manakin-RSP and the IHP SG13G2
reference through the project's own netlist checks (``tools/checks.mk``,
with the scripts in ``scripts/`` and the benches in ``tests/``). All
simulations are zero-delay netlist simulations in four states with the kits'
cell and SRAM models, and every check ends in a one-line verdict and a
non-zero exit on failure.

.. list-table::
   :header-rows: 1

   * - Target
     - Netlist
     - What is checked
   * - ``check-reset``
     - sky130 (placed, later final)
     - From an unknown start, both resets low for eight clk cycles with both
       clocks running, then 64 clk cycles after the release: ``s_axis_tready``,
       ``m_axis_tvalid``, ``m_axis_tlast``, ``apb_pready``, ``apb_pslverr``,
       ``irq`` and ``scan_out`` (functional mode) must never be unknown.
   * - ``check-scan``
     - sky130 (placed, later final)
     - ``test_mode`` and ``scan_en`` high, both clocks at 40 ns, a
       pseudo-random pattern into all eight chains for 2,400 cycles. Each
       chain must give its pattern back at ``scan_out`` after exactly the
       number of flops that the layout's chain report gives, with every bit
       intact.
   * - ``check-ihp-timing``
     - IHP after synthesis
     - OpenSTA at slow_1p08V_125C with ``manakin_rsp_ihp_func.sdc``, ideal
       clocks and no wires. Fails on negative setup slack in either clock.
   * - ``check-streams``
     - IHP and sky130
     - ``tests/trace_tb.sv`` drives one case at one beat a cycle and prints
       every output beat with its cycle. Every case with an expected output
       runs four times on each netlist, with ``m_axis_tready`` high in 40%,
       70% and 5% of the cycles (seeds 7, 8 and 9) and always high. The two
       traces of a run must be equal beat for beat and cycle for cycle, and
       carry the model's beats.
   * - ``check-ihp-bench``
     - IHP after synthesis
     - The top-level testbench, all twelve runs of ``design.json`` with
       ``+period_ns=12.5`` added, judged as sign-off judges a run.
   * - ``checks-faults``
     - faulty copies
     - Each check above on a faulty input, where it must give its own failing
       verdict.

Results
-------

The first round ran on the netlists of the RTL before the CFAR window fix
(cec8f05), the second on those of cec8f05 itself, built from a clean copy of
that commit with ``make synth synth-ihp layout-place``, and on the routed
``final.v`` that layout later wrote from the same synthesis netlist.

.. list-table::
   :header-rows: 1

   * - Check
     - First netlists (sky130 5dcb776c, IHP 69d63146)
     - cec8f05 (sky130 placed 6605946d, routed 1f0b9381, IHP 57688451)
     - Time
   * - Reset from X
     - FAIL, ``scan_out[6:0]`` unknown
     - FAIL, ``scan_out[6:0]`` unknown (placed and routed)
     - 3 s
   * - Scan shift
     - PASS, 7,543 flops in chains of 262 to 1,041
     - PASS (placed and routed)
     - 4 s
   * - IHP setup slack, clk and pclk
     - +3.376 ns, +10.803 ns
     - +3.572 ns, +11.098 ns
     - 5 s
   * - Streams, flops from X
     - FAIL, both netlists unknown from cycle 25,783
     - PASS, 114 beats, cycles 25,831 to 28,493 (placed and routed)
     - 14 s
   * - Streams, flops from a random start
     - PASS, 114 beats
     - not run
     - 12 s
   * - IHP testbench
     - 12 of 12 from a random start, 236 s
     - 12 of 12 from X, 265 s
     - 4.5 min

In the first round the trace of both netlists went unknown at the first
output beat when every flop started unknown, while starts of all zeros, all
ones and two random seeds gave the model's stream. The RTL passed from X, so
we ran the first round's frame checks from a random start. The CFAR window
fix in cec8f05 removed that unknown, and since then every frame run starts
from X, which is the stricter test.

The IHP testbench runs on the cec8f05 netlist, each from X:

.. list-table::
   :header-rows: 1

   * - Run
     - clk cycles
     - Seconds
   * - workload
     - 96,136
     - 10
   * - backpressure
     - 28,834
     - 9
   * - reset_clk
     - 101,504
     - 35
   * - reset_apb
     - 257,376
     - 86
   * - reset_access
     - 84,104
     - 32
   * - pairing
     - 28,178
     - 10
   * - cfar_edges
     - 28,652
     - 12
   * - truncation
     - 115,684
     - 31
   * - markers
     - 28,496
     - 12
   * - overflow
     - 33,894
     - 9
   * - empty
     - 28,080
     - 8
   * - registers
     - 30,034
     - 11

The workload run printed ``FIGURE sequence_cycles 8325`` and
``FIGURE ramp_cycles 460``, as the RTL does.

Scan outputs after reset
------------------------

The reset check fails on every sky130 netlist so far, and not on a fault of
the check. Seven of the eight chains end on flops that no reset clears, for
example::

    0      clk      1040  u_agu.u_window_rom_b.value\[10\]$_DFF_P_ g_lane\[1\].g_used.u_butterfly.product_high\[39\]$_DFF_P_

so ``scan_out[0]`` to ``scan_out[6]`` stay unknown in functional mode until
those datapath registers are first loaded. Chain 7 ends on
``u_pclk_reset.u_stage2`` (``u_regs.cfg_floor[16]`` in the first round), which
``presetn`` clears, and its output is known. Every other control output is
known from the first sampled cycle after the release, and the IHP netlist,
whose scan outputs are still tied low, passes. The stitching could end each
chain on a flop that a reset clears, as it already moves a synchronizer's
first stage away from the end, or the scan outputs could be gated with
``test_mode``. We left the check as it is until one of these is chosen.

IHP timing
----------

The worst setup paths run from ``u_cfar.ranked[16]`` to
``u_cfar.head_threshold[22]`` on clk and from ``apb_paddr[6]`` into the
configuration registers on pclk. With no wires the slack is optimistic.
Synthesis's own estimate with wires and buffers gives 0.006 ns for the same
netlist. The library's wire-load models are no help at this size (the 5k
model gives -2.44 ns on clk, the 50k model -18.09 ns), because synthesis
leaves high-fanout nets unbuffered for layout.

Recovery is reported beside setup but not judged, for the same reason.
The clk reset leaves ``u_clk_reset.u_bypass`` unbuffered on 1,004 reset
pins, which gives a 33 ns slew and a recovery slack of -18.82 ns::

     1004    5.333   33.091   24.390   24.641 ^ u_clk_reset.u_bypass/X (sg13g2_mux2_1)

The pclk reset has +20.18 ns. Since the IHP build is never placed, its reset
tree is never built, and this figure stands for what it is.

Faulty inputs
-------------

``scripts/netlist_fault.py`` writes a copy of a netlist with one pin of one
instance tied or left open. Each check failed on its faulty input:

.. list-table::
   :header-rows: 1

   * - Check
     - Faulty input
     - Verdict
   * - Reset from X
     - ``RESET_B`` of ``u_output.m_axis_tvalid`` tied high
     - ``reset: FAIL, unknown after the release: m_axis_tvalid (64 cycles from 10), scan_out[6] ...``
   * - Scan shift
     - ``SCD`` of that flop left open
     - ``scan shift: FAIL, chain 4: pattern not seen at scan_out[4], unknown from cycle 1040``
   * - Scan shift
     - that flop bypassed (its ``SCD`` on the net before its predecessor)
     - ``scan shift: FAIL, chain 5: 1039 flops, report gives 1040`` (first netlists)
   * - IHP timing
     - clk period 8.0 ns in a copy of the SDC
     - ``ihp timing: FAIL, setup clk -0.928 ns at slow_1p08V_125C, ideal clocks``
   * - Streams
     - back-pressure seed 8 on the IHP side
     - ``streams: FAIL, beat 0 differs: reference cycle 25830 ..., candidate cycle 25831 ...``
   * - Streams
     - the sky130 trace with every beat from the 61st one cycle later
     - ``streams: FAIL, beat 60 differs: reference cycle 27215 ..., candidate cycle 27216 ...`` (first netlists)
   * - Streams
     - ``D`` of ``u_output.m_axis_tdata[0]`` tied low in the sky130 final
       netlist, frame_targets in its four runs
     - ``streams: FAIL, 4 of 4 case/seed runs differ, first frame_targets_seed7: beat 0 differs: reference cycle 25831 tlast 0 000000000016b075, candidate cycle 25831 tlast 0 000000000016b074``
   * - Streams
     - the sky130 trace of truncation_seed9 with every beat from the 201st one
       cycle later, among all 40 runs
     - ``streams: FAIL, 1 of 40 case/seed runs differ, first truncation_seed9: beat 200 differs: reference cycle 57926 ..., candidate cycle 57927 ...``
   * - IHP testbench
     - ``RESET_B`` of ``u_output.m_axis_tvalid`` tied high, run reset_clk
     - ``ERROR cycle 72250 (903125.0 ns): m_axis_tvalid is 1 in reset``

``make checks-faults`` repeats the reset, scan cut, timing, stuck data bit
and testbench rows in about a minute. The stuck data bit took the place of
the IHP seed 8 when the comparison grew to every case, and its four runs log
under ``build/checks/faults`` so that the real traces are kept. The testbench
run starts from a random state, because from X the unknown ``m_axis_tvalid``
made the same run take 741 s.

Not checked
-----------

The checks time no hold and no paths of the sky130 netlist, which sign-off
does. The stream comparison fills the output FIFO only at 5% ready and only
in the cases with many records, so in the other runs back-pressure delays
beats but never holds pairing or the fine CFAR. It compares no truncated
frame, because every case ends untruncated with the model's beats. The shift
check does not count the scan flops of the netlist against the chain report,
so a scan flop left out of every chain would go unseen. The sky130 netlists
were not run through the top-level testbench here, since sign-off runs it on
the final netlist.

Rerun on the final layout
-------------------------

After the chains were made to end on reset flops (commit 96244a4) and the
bench gained the checks that answer the mutant survivors (commit 462d5d1,
which lengthened reset_apb to 313,796 cycles and cfar_edges to 57,232), all
five checks were run again on the final routed netlist and the same IHP
netlist (``make -k checks SKY130_NETLIST=build/manakin_rsp/layout/final.v``,
at commit d99ab7a)::

    reset: PASS, 7 control outputs known in all 64 cycles after the release
    scan shift: PASS, 8 chains of 7543 flops shift intact at their reported lengths (262 to 1041), 2400 cycles
    ihp timing: PASS, worst setup slack clk +3.572 ns (recovery -18.822 ns), pclk +11.098 ns (recovery +20.183 ns) at slow_1p08V_125C, ideal clocks
    streams: PASS, 114 beats equal cycle for cycle, cycles 25831 to 28493, and equal to the expected beats
    bench: PASS, all 12 runs in 269 s

The clk reset recovery of the IHP netlist (-18.822 ns) is reported and not
judged: synthesis leaves that reset unbuffered on 1,004 pins, and the IHP
build is never placed, so its reset tree is never built.

Every case on the final layout
------------------------------

The stream comparison used to trace frame_targets under one seed. It now
traces every case in ``tests/cases`` that has an expected output, ten in all
with the B settings of config and cfar_edges, each under three seeds of
back-pressure and once with the output always ready. The seed picks how often
``m_axis_tready`` is high: 40% for seed 7, 70% for seed 8 and 5% for seed 9.
We first tried 10% for seed 9, but the output FIFO then filled in truncation
only. At 5% it fills in the four cases with many records, and no frame comes
near the truncation deadline. A run ends on the number of frame ends in its
expected output, because the markers case carries false start markers that
a count of the input's frames would take as frames. The 80 simulations run
eight at a time on one thread each.

The netlists are those of the build of commit c98d216, from the RTL of
4746759: the sky130 ``final.v`` (sha256 5c16dc8d) and the IHP netlist
(954095d0). ``make -k checks SKY130_NETLIST=build/manakin_rsp/layout/final.v``
gave::

    reset: PASS, 7 control outputs known in all 64 cycles after the release
    scan shift: PASS, 8 chains of 7738 flops shift intact at their reported lengths (262 to 1068), 2400 cycles
    ihp timing: PASS, worst setup slack clk +3.212 ns (recovery -21.788 ns), pclk +11.082 ns (recovery +20.183 ns) at slow_1p08V_125C, ideal clocks
    streams: PASS, all 40 case/seed runs matched (10 cases, back-pressure seeds 7 8 9 and output always ready), 7936 beats equal cycle for cycle and to the expected beats, 168 s
    bench: PASS, all 12 runs in 483 s
    report merge: BENCH FAIL: 1 errors, first: FRAME_STATUS reads 0000000c after the queued frames, expected 0000000d

The report merge check fails as ``signoff/pending`` lists. Each run leaves its
trace in ``build/checks/final/streams`` and
``build/checks/ihp_manakin_rsp/streams``, and ``summary.txt`` in the first
holds a line a run. A run took 11 to 37 s on the IHP netlist and 5 to 17 s on
the sky130 netlist.

.. list-table::
   :header-rows: 1

   * - Case
     - Beats
     - Last beat, always ready
     - Last beat, 5% ready
     - Most records queued at 5% (cycles full)
   * - frame_targets
     - 114
     - 28,492
     - 28,522
     - 6
   * - config
     - 340
     - 60,998
     - 61,713
     - 16 (589)
   * - config.B
     - 376
     - 60,906
     - 61,380
     - 16 (116)
   * - pairing
     - 56
     - 28,119
     - 28,153
     - 4
   * - cfar_edges
     - 78
     - 28,319
     - 28,359
     - 7
   * - cfar_edges.B
     - 78
     - 28,271
     - 28,295
     - 4
   * - overflow
     - 514
     - 33,549
     - 36,002
     - 16 (3,484)
   * - empty
     - 2
     - 27,748
     - 27,788
     - 1
   * - markers
     - 54
     - 28,151
     - 28,166
     - 4
   * - truncation
     - 372
     - 85,186
     - 87,851
     - 16 (3,540)

The queue depth was read from the output FIFO's count on the RTL, in the same
40 runs, since the netlists do not keep that name. Those RTL traces were also
equal to the final netlist's in all 40 runs, cycle for cycle.

.. list-table::
   :header-rows: 1

   * -
     - Before
     - After
   * - Cases
     - frame_targets
     - 10
   * - Runs, a simulation on each netlist
     - 1
     - 40
   * - Beats compared
     - 114
     - 7,936
   * - Wall time
     - 14 s
     - 168 s, 8 simulations at a time (143 s alone)

``make checks-faults`` passed in 76 s with the stuck data bit for the stream
check, and the shifted trace among the 40 runs failed as the table of faulty
inputs shows.

Reset tree timed ideal
----------------------

The clk reset recovery of -21.79 ns on the current IHP netlist (1,107 reset
pins on ``u_clk_reset.u_bypass/X``) is an artefact of a net that layout
would buffer, like the clock. We now time that net as an ideal network, which
``constraints/manakin_rsp_ihp_prelayout.sdc`` declares, and
``scripts/ihp_timing.tcl`` judges setup, hold, recovery and removal of each
clock. OpenSTA ignores ``set_ideal_network``, so the script gives the mux and
its net no delay and the reset pins an ideal edge itself. The line stays out
of the func SDC because the sign-off sdc check refuses an ideal net there
(``set_ideal_network replaces what the layout and libraries give``, seen in
an early run of the IHP level).

We chose this over a buffer rule in synthesis. A tree built by synthesis
would be timed on fan-out estimates only, since the reference is never
placed, and it would change the netlist on which the IHP bench and the stream
comparison were run.

.. list-table::
   :header-rows: 1

   * - clk check
     - Reset net as synthesized
     - Reset tree ideal
   * - Setup
     - +3.212 ns
     - +3.212 ns
   * - Hold, registers
     - not judged
     - +0.011 ns
   * - Recovery
     - -21.788 ns, not judged
     - +11.674 ns
   * - Removal
     - not judged
     - +0.338 ns

::

    ihp timing: PASS, worst slack clk setup +3.212, hold +0.011, recovery +11.674, removal +0.338, sram hold -0.793 ns; pclk setup +11.082, hold +0.084, recovery +20.183, removal +3.085 ns at slow_1p08V_125C, ideal clocks (sram hold not judged)

Hold into the SRAM inputs is reported and not judged. The macros ask for
0.98 ns at this corner and the netlist has no delay cells, which layout's
hold repair adds. With the ideal network left out (an empty copy of the
additions), the check fails as it should::

    ihp timing: FAIL, clk recovery -21.788 ns at slow_1p08V_125C, ideal clocks
