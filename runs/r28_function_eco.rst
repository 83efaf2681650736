R28: the writer mend on R27's routed top
=========================================

R28 is R27's final top with one more mend put in by a functional ECO on its
routed database. The bank is R27's, unchanged.

The fault
---------

An ``rst_rp_n`` asserted while an even sample waited in the half word for its
odd partner lost that sample. The writer's restart set REC_WPTR to
``{0, held_valid && !rec_wptr[0]}``, so with a word open and no sample in hand
the pointer went back to 0 and the next sample overwrote the half word. At
100 ksps an even sample waits about 10 us, and the writer returns 120 to
190 ns after the assertion, so about every second ``rst_rp_n`` during
recording lost a sample.

The restart now takes the pointer to ``held_valid ^ rec_wptr[0]`` when no
reset of ``clk_fe`` takes part in the sequence, so the waiting sample
becomes sample 0 (commit 43c4cfc). A reset of ``clk_fe`` still loses the
half word, as the ``rst_fe_n`` row of the interface says. Each crossing side
remembers a reset of its own domain in ``unserved`` until a clear has served
it, because an ``rst_fe_n`` shorter than its minimum can end before its
clear, and the writer's restart would then look like one of ``rst_rp_n``
alone. The sample path unit bench has the tests (13ed72f): on the RTL before
the mend 53 of its 345 checks fail, every even far-apart trial and 5 of the
16 phases with idle edges, each losing one sample. All 345 pass on the
mended RTL at seeds 1, 2, 3 and 17. The model's recorder restarts the same
way, and the top-level cases come out unchanged from it.

The locked top bench
--------------------

The locked top bench expects REC_WPTR 0 after every ``rst_rp_n`` and starts
its own record of the recorder again at sample 0. Its resets test asserts
``rst_rp_n`` at a random start, where seed 1 meets REC_WPTR 791, so on the
mended RTL it reads::

   ERROR at 285174.1 ns, test resets, command 90: register 304 reads 00000001, expected 00000000 (mask 00001fff)

A bench that reads REC_WPTR before such a reset and expects its parity
afterwards, with its record keeping the waiting sample as sample 0, passed
all 19 runs (2697261), and with it coverage and the mutant draw passed (29
of 30 and 17 of 20 caught). The bench is one of the locked files, so that
change was taken back (9c5c102). The run stands as pending at both levels,
under bench and gatesim, and so do coverage and the mutant draw, which need
every run to pass, and the top's levels check on the bank's open run.

The functional ECO
------------------

No tool computes a functional patch, so ``make top-function-eco`` (commit
2648e71) does it in three steps:

- synthesis of the mended RTL in a folder of its own (the top's flow
  settings, 39,818 cells against R27's 39,676);
- ``function_patch.py``, which copies the next-state cones of the registers
  that the mend changes (``rec_wptr[0]`` and the new ``unserved``) from that
  netlist back to register outputs and ports, buffers included, so that each
  net outside a cone gains one load per cell that reads it;
- a pass of the routed ECO (``eco_function.tcl``) on R27's last routed
  database, which adds the cells, creates ``unserved`` under its netlist
  name on the clock and reset nets of its nearest peer with room under the
  fanout limit, connects the new cones to the D pins, removes the old cone's
  cells that then drive nothing, and repairs capacitance, slew and fanout.

Register names match between the netlists, except that the sample FIFO's
merged top pointer bit is ``rd_gray[3]`` in the new synthesis and
``rd_bin[3]`` in R27's; sign-off's equivalence proof handles merged
registers. The pass printed::

   Function patch: new register u_control.u_reset_control.u_rec_fe.unserved$_DFFE_PN0P_, CLK on clknet_leaf_49_fe_clk (8 loads, peer at 20.34 um)
   Function patch: new register u_control.u_reset_control.u_rec_fe.unserved$_DFFE_PN0P_, RESET_B on net16813 (7 loads, peer at 52.32 um)
   Function patch: removed _41510_ (sg13g2_o21ai_1), which drove _01106_ alone
   Function patch: 27 cells added, 1 removed, 2 registers fed, 13 nets routed again
   [INFO RSZ-0038] Inserted 5 buffers in 42 nets.
   ECO cells, new or resized: 33

The 42 nets are slew misses against the flow's slew margin, not sign-off's
limit. Legalization moved one new cell 105.8 um, the rest stayed near their
registers. Routing went 91, 37, 40 and 0 markers, antenna repair added one
diode, and the routing after it went 11, 2, 2 and 0. The pass took 32
minutes and the whole target 41, finish and extraction included. The new
netlist then took the place of ``1_2_yosys.v`` (R27's is kept beside it as
``1_2_yosys_before_function_eco.v``).

``unserved`` is a plain ``sg13g2_dfrbpq_1``: it is on no scan chain, so the
chains keep R27's lengths, and it is the one flop of the top that scan does
not reach.

Sign-off
--------

The bank's sign-off ran again, since its bench is the top's bench with the
top's RTL, and the top's ran after it (a first top run beside the bank's
found no bank report for LVS and was stopped). Both give SIGNOFF OPEN::

   SIGNOFF OPEN tsr_bank (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN tsr_top (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, rebuilt, faults, record
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed, 4723 s

Every open item is the locked bench's resets run at seed 1 or a check that
needs it. Equivalence of the final netlist with the new synthesis passed,
the merged FIFO bit included, and so did the proof against the RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - R27
     - R28
   * - top verdict
     - SIGNOFF PASS (30 checks)
     - SIGNOFF OPEN (25 pass, 5 open on the locked bench)
   * - bank verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN (25 pass, 4 open on the locked bench)
   * - top setup / hold
     - 0 / +0.10295 ns
     - 0 / +0.1027 ns
   * - top flat timing, register to register at slow
     - +0.077 ns setup, +0.333 ns hold
     - the same
   * - top synthesized cells
     - 39,676
     - 39,818
   * - top cell area
     - 718,802 um2
     - 719,078 um2
   * - top power on the workload
     - 278.01 mW
     - 278.01 mW
   * - top hold buffers
     - 285, none over 0.5 ns in every mode
     - 285, one at 0.507 ns in both modes (``hold20744``, 0.462 ns in R27)
   * - ``clk_rp`` at slow
     - 2.379 to 3.122 ns, skew 0.743 ns
     - the same

The top's setup slack stays 0 from the lockup latches' borrow. Every own
check passes on R28 but the top's clock report, which fails ``clk_rp`` as in
R27 (the ECO leaves the trees alone). ``unserved`` is the farthest
``clk_fe`` sink from its leaf driver, 153.2 um (limit 400 um).

Not run on R28: ``signoff run --release``, which its open items fail by
definition, and ``make handoff``.
