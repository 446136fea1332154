Design review rows covered by tests
===================================

The design review table marked three covering tests as not yet run. Each now has a test on the frozen RTL, and each
test was seen to fail on a bad input of its own.

Failing lines
-------------

Before the change the review table read, in the column of covering tests:

- finding 1 (a granted branch without credit): protocol models and test=stall only; an assertion inside the design
  that a granted branch held a credit not yet run;
- finding 3 (a neighbour reset while flits are on the link): the bench had no buffer stages on the links, so the case
  was not yet run;
- finding 5 (port enables reset to 0 keep the gates closed): the four-state reset simulation not yet run with every
  port disabled.

Diagnosis
---------

Each gap was in the bench, not in the design: the credit counters were checked only at the pins, the links were a
single wire, and the reset simulation drove the enables only through their reset values. No RTL change was needed, and
none was made.

Fix
---

.. list-table::
   :header-rows: 1
   :widths: 8 36 30 26

   * - Finding
     - Test
     - Result on the frozen RTL
     - Bad input, rejected
   * - 1
     - ``tb/mtr_branch_credit_check.sv``, an assertion bound into each input's branch credit counters: a granted stream
       that is not being flushed holds a nonzero counter on every branch of its fork
     - held in all fourteen runs of ``make bench``
     - ``tests/cases/branch_credit_ignored.sv`` stops test=stall at the assertion before any check at the pins
   * - 3
     - test=link_reset with 4 and with 19 buffer stages on each array link: a neighbour reset with flits on the link,
       then the recovery sequence after a neighbour and after a core reset
     - passes: exactly the 11 flits beyond the free space are dropped and counted in ``OVERFLOWED``, and after each
       recovery every flit is delivered and every counter returns to its region size
     - ``tests/cases/link_reset_early_write.f`` writes the counter before the stream drains and fails on the sender's
       counter
   * - 5
     - ``make reset-sim`` with ``+ports_disabled``: every port enable held at 0 from time 0
     - passes: every valid, last and credit output, the 8 gate enables and the 64 SRAM enables are known after each
       release
     - ``tests/cases/reset_x_gates_closed.f`` holds the gates closed as well; the 64 enables stay unknown and it fails

Before and after
----------------

============ =============================== ==========================================================
Finding      before                          after
============ =============================== ==========================================================
1            not yet run                     assertion in the bench, 14 runs pass, bad input fails
3            not yet run                     2 runs (4 and 19 stages) pass, bad input fails
5            not yet run in that state       reset simulation with every port disabled passes, bad input
                                             fails
============ =============================== ==========================================================

``make bench`` and ``make reset-sim`` run these in every ``make signoff``. Sign-off's own bench runs without the
bound assertion and without test=link_reset, since it also runs the bench on netlists, where the bound module does not
exist. What the tests leave out is listed under "Not checked" in the testbench's README.
