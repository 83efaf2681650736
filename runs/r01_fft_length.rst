R01: first synthesis and the FFT length
=======================================

The specification plans 18,000 cells per bank and 13,000 at the top, and lets
the FFT length move from 128 to 512 after the first synthesis to come nearest
those figures. The bank was synthesized at the planned length of 256 and again
at 128 with only ``FFT_LOG2`` changed in the package.

Counts
------

Yosys ``synth -flatten`` with generic cells, SRAMs and the clock-gate cell as
black boxes (the same script at both lengths):

.. list-table::
   :header-rows: 1

   * - FFT length
     - bank cells (generic)
     - of which FFT
   * - 256
     - 29,321
     - 13,232
   * - 128
     - 26,112
     - about 10,000

The flow's synthesis at 256 (ABC area script, IHP slow library) gave 42,400
cells, of which 8,012 are buffers (``sg13g2_buf_*``), so 34,388 logic cells
and 5,438 flops, with 853,175 um2 including both SRAMs. The top without its
banks came to 25,768 generic cells.

Decision
--------

``FFT_LOG2`` is set to 7, a 128-point transform, since it comes nearest the
planned bank size. Both lengths are well above the estimate: the three twiddle
rotators, the dechirp rotator and the 17-bit power squares dominate, and the
FFT's delay flops are fixed by the architecture. The memories follow the
length in the wrappers: the block buffer and the first-stage delay are both
2P 256x32 at N = 128.

What the shorter transform costs:

- a block lasts 1.28 ms, so 1,024 hypotheses and the flush frame take
  147,600 of 150,400 cycles, a margin of 1.9% (7.3% at 256)
- bins are 781 Hz wide instead of 391 Hz, and the coherent gain of one
  transform is 3 dB lower
- the tracker's number formats become Q7.25

Every unit bench was rerun at N = 128 and passes (FFT 2,049 checks, bank
1,046, tracker 1,775, merge 4,004, report 4,653, recorder and replay 40,
top control 172). The mapped count at 128 comes from the flow's next
synthesis and is entered in the runs table.
