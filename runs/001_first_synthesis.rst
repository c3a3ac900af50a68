Run 001 and 002: first synthesis and the number of queue pairs
==============================================================

The first synthesis of the whole RTL at ``QUEUE_PAIRS`` = 128 gave 152,899 cells (34,682
registers) and 42,260 um2 with the macros. That is nearly twice the 80,000 cells that the
specification estimates, and above the 110,000 synthesized cells that the sign-off command fits
on this machine in one level.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 128
     - Cells at 48
   * - ``nqe_queue_pointers``
     - 49,307
     - 19,479
   * - ``nqe_tags``
     - 26,128
     - 26,354
   * - ``nqe_post``
     - 15,485
     - 7,488
   * - ``nqe_fetch``
     - 12,935
     - 10,586
   * - ``nqe_registers``
     - 11,402
     - 7,476
   * - ``nqe_arbiter``
     - 7,477
     - 3,995
   * - rest
     - 30,165
     - 25,253
   * - total
     - 152,899
     - 100,631

Each queue pair costs about 650 cells, most of them the 113 registers of its pointers, sizes,
counts and flags in the queue-pointer file, each with its inverter (the kit's flops have only an
inverted output, and synthesis keeps each register's polarity). About 70,000 cells do not depend
on the number of queues: the free list of 512 tags alone is 4,608 registers.

We set ``QUEUE_PAIRS`` to 48, the lowest value the specification accepts. The count of 100,631
cells is still about a quarter above the estimate, but inside what sign-off fits, and the
specification allows going below 48 only when synthesis gives more than 110,000 cells.

Timing: at 128 the worst unbuffered paths missed by up to 334 ps at zero margin (a 128-bit
priority search in the park-list release, the AXI write queue's output select). At 48 the
synthesis estimate of the layout meets the 12% margin with 8 ps to spare, and the worst path runs
through the burst sizing in ``nqe_fetch``. Placement decides whether the RTL needs more stages.

Not checked here: the bench at 48 queue pairs, and placed timing.
