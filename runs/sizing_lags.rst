Correlator size from the first full synthesis
=============================================

The correlator's LAGS parameter sets the block's size. The first synthesis of
the full RTL, at the planned LAGS of 48, was taken through placement and a trial
clock tree to measure how synthesized cells turn into placed instances.

.. list-table::
   :header-rows: 1

   * - Stage (LAGS 48)
     - Instances
     - Of which
   * - synthesis
     - 61,840
     - 13,763 registers, 32 macros, 8 clock gates
   * - after placement
     - 75,807
     - 8,655 taps, 53,349 logic cells, 13,763 scan flops
   * - after the clock tree and hold repair
     - 80,254
     - 6.3% SLVT

Placement adds about 22.6% to the synthesized count, mostly taps and repair
buffers, and the clock tree with hold repair about 6% more. The correlator
alone synthesized to 15,141, 37,096 and 46,437 cells at LAGS 16, 48 and 64, so
a step of 8 lags costs about 4,700 to 5,500 cells, or 6,000 to 7,000 placed
instances.

.. list-table::
   :header-rows: 1

   * - LAGS
     - Synthesized cells
     - Placed instances after the clock tree
   * - 40
     - about 56,700 (estimate)
     - about 73,600 (estimate)
   * - 48
     - 61,840
     - 80,254
   * - 56
     - about 66,500 (estimate)
     - about 86,300 (estimate)

LAGS stays at 48, the value nearest 80,000 placed instances. A window then
takes ceil(1024 / 48) = 22 passes. The figures come from the flow's first full
runs on the RTL as committed with the register file (synthesis and placement
reports in the flow's build folder); the estimates scale the measured counts
by the correlator's step.
