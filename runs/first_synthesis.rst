First synthesis and the choice of STREAMS
=========================================

Every level was synthesized at SS with LVT, RVT and SLVT, registers kept by name and polarity, and only flops that
have a scan twin (``make build/<level>/synth.v``, 4 threads). At ``STREAMS`` = 32 the port partition came to 88,906
cells against a planned 65,000 placed instances, and its clock tree stage held 113,508 placed instances (3,776 of them
taps), so placement adds about 28% to the synthesized count.

.. list-table::
   :header-rows: 1

   * - Level
     - STREAMS
     - Cells
     - Registers
     - Area (um2)
     - Estimate of the layout
   * - ``mtr_port``
     - 32
     - 88,906
     - 12,223
     - 13,144 with SRAMs
     - met, 5 ps to spare
   * - ``mtr_port``
     - 18
     - 53,881
     - 8,359
     - 8,981
     - met, 3 ps to spare
   * - ``mtr_port``
     - 16
     - 49,283
     - 7,791
     - 8,375
     - met, 11 ps to spare
   * - ``mtr_crossbar``
     - any
     - 58,204
     - 20,521
     - 11,044
     - met, 0 ps to spare
   * - ``dodger_mtr`` (own logic)
     - any
     - 10,280
     - 5,038
     - 1,726
     - met, 61 ps to spare

Each stream adds about 2,600 synthesized cells and 270 registers to a port partition, most of them in its eight
branch credit counters per input. With the placement ratio of 1.28, ``STREAMS`` = 16 gives about 63,000 placed
instances and 18 about 69,000, so 16 is the nearest match to the planned 65,000. It is also a power of two, so no
stream index can point past a table (synthesis warned of that at 18). The crossbar and the top do not depend on
``STREAMS``: the crossbar's 20,521 registers (seven queue entries of 263 bits and a granted-data register per input,
and the output registers) put it at 146% of its planned 40,000 cells before placement, and the planned size is
corrected in the specification.

The first netlist missed the clock by the estimate by 37 ps at the port partition, because the partition's reset
input fed 12,000 synchronous resets and both clock gate enables unregistered. The reset is now registered at the
partition edge, as every partition input is.
