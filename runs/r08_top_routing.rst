R08 and R09: the top from RTL to GDS
====================================

The top was built on the views of the R07 bank (LEF, and Liberty written one
corner per session without a driving cell), with the trees of R06 and the
269 um band.

R08: first routed top
---------------------

Global routing finished in 21 s with no overflow and detailed routing in 13
minutes with no violation; the final report then hung while it drew its
pictures, on a dummy clock load whose output has no net, and the flow now ends
the report before the pictures. A sign-off run without the decks found:

::

   ERROR rtl          yosys exited with 1: final.v:140249: ERROR: Failed to detect width for identifier \scan_lockup_0!
   fail port_buffers: 11 ports meet logic with no buffer or pad between: scan_in[17], scan_out[12], ...
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_recorder_mem.g_mem[3].u_sram.g_1024.u_macro/B_DOUT[20] 66.12 fF (at most 64)
   fail hold/shift/fast_1p32V_m40C: -0.1415 ns, u_control.u_sample_fifo.words[7][19]$_DFFE_PP_/Q to u_control.u_broadcast.block_data[19]$_DFFE_PP_/D; 34 of 16829 endpoints miss
   fail synth/test=workload: fails from ones: %Error: tsr_bank_sequencer.sv:169: Assertion failed

- Each lockup latch and its output net had the same name, which a Verilog
  reader cannot take. The nets now have names of their own.
- The chains are stitched after the placer has buffered the ports, so the
  stitched scan ports had no buffer. The stitching script now buffers every
  scan port and removes the buffers that drove the tied outputs before.
- Two recorder read-data pins drove 66 fF against a limit of 64 fF; the
  routed ECO now repairs capacitance and slew before hold.
- The shift-mode misses are crossings between trees timed at ``scan_clk``,
  which the routed ECO repairs in a session with the shift SDC.
- The gate-level bench from all ones stops on an assertion in the bank's
  sequencer, which the top's netlist keeps as RTL: the assertion is checked
  while the bank's reset synchronizer still holds its power-up ones, before
  the asserted ``rst_dsp_n`` has reached it. It stays open (see
  signoff/pending).

LVS passed and the routing check found nothing on this database.

R09: second routed top
----------------------

The top was built again from the RTL with the fixed lockup-latch names, the
buffered scan ports and the ECO with electrical repair. Global and detailed
routing were clean again (0 overflow, 0 violations after antenna repair).
The routed ECO in functional mode then stopped in legalization:

::

   u_merge.insert_peak\[26\]$_DFFE_PN0N_ (sg13g2_sdfrbpq_2) overlaps u_control.u_broadcast.cfg_addr\[11\]$_DFFE_PP_ (sg13g2_sdfrbpq_2)
   [ERROR DPL-0033] detailed placement checks failed.

The electrical repair had sized cells up in place, and the script had locked
every cell that existed before the repair, resized ones included. It now
leaves new and resized cells free and reroutes their nets, but that version
has not run on the top yet. R09 was finished without the ECO, so its hold
misses are those of the routing step.

Two more names clashed in the netlist: the nets of the scan port buffers and
of the tree's root buffers had their cells' names (``port_buffer_scan_out_0``,
``clkpad_0_ahb_clk``), which stopped the sign-off's netlist reader. Both
scripts now name those nets apart, and R09's 6_final.odb was renamed in the
same way by flow/scripts/rename_port_nets.tcl (94 nets) before sign-off, with
its netlist and SPEF written again from the renamed database. Routing, cells
and the GDS are those of the flow.

The sign-off of R09 ran in two parts while the DRC of R08 ran: every group
but DRC, coverage and mutants (coverage and mutants are those of CI, on the
same RTL), and LVS on its own. DRC was not run on R09.
