Release 1.3.1: bench tests of the flow table and MAX_LATENCY
=============================================================

Release 1.3.1 keeps the RTL (frozen at c052a54), the flow and the layout
of release 1.3 and adds bench tests. Two one-line mutants passed every run
of the bench, and a third one was found beside them:

=========================  ===================================================  ========================
mutant (tb/bench_mutants)  change                                               run that now catches it
=========================  ===================================================  ========================
``holding_reset``          ``fcm_flow_table.sv``: ``holding_valid_q`` set to 1  flows, check 2
                           by ``rst_n``, so that the holding register claims
                           entry 0 after a chip reset
``flow_latency``           ``fcm_counter_engine.sv``: a flow update's count     flows, MAX_LATENCY 6
                           latency taken as the stamp difference minus 2 in
                           place of plus 2
``counter_latency``        ``fcm_counter_engine.sv``: the same for a counter    workload, MAX_LATENCY 28
                           update
``holding_monitor_reset``  ``fcm_flow_table.sv``: ``holding_valid_q`` set to 1  flows, check 3 (the
                           by a monitor reset                                   resets run caught it
                                                                                before)
=========================  ===================================================  ========================

The tests (77a6fb6, 21d3609):

* Part C of the flows case (segment 2, checks 2 and 3). The bench resets
  the chip, so every term is disabled, and plays three frames of one flow
  whose index is 0, the entry that the holding register resets to. Entry 0
  is read source, frame count, word count, then tag, so that the first
  read is not a FLOW_TAG read. MAX_LATENCY must then read 6, the count
  latency of a frame that matches no rule. A monitor reset follows, and
  entry 0 is read again, frame count first, as cleared; MAX_LATENCY must
  read 0.
* The workload run reads MAX_LATENCY exactly: every term matches every
  frame, so it must be 5 plus the number of rule pairs, 28 at 46 terms (and
  37 at 64 terms, which ``make bench-terms64`` reads).

``make bench-mutants`` builds each mutant into a bench of its own and runs
the named run on it; it is a step of ``make ci``. Run on 21d3609::

    caught holding_monitor_reset:flows: BENCH FAIL: check 3: 4002 reads 00000003 (+00000000 cleared), model 00000000
    caught holding_reset:flows: BENCH FAIL: check 2: 4001 reads 0080e7a9 (+00000000 cleared), model 00fedf7b
    caught flow_latency:flows: BENCH FAIL: read of 0005 gave 80/00000002, expected 80/00000006 (mask ffffffff)
    caught counter_latency:workload: BENCH FAIL: read of 0005 gave 80/00000018, expected 80/0000001c (mask ffffffff)
    bench-mutants: every run caught its mutant (4 of 4)

Its bad case, ``make bench-mutants-bad``, runs ``holding_reset`` under the
workload run, which never reads entry 0's words first, and must find it not
caught; it does.

Runs
----

=====  =========  ==========================================================
run    commit     what it was and where it stopped
=====  =========  ==========================================================
l36    77a6fb6    ``make signoff SIGNOFF_ARGS=--record`` with the flows
                  tests. Stopped by hand in the first ECO round once the
                  workload test was added. Its detailed-route timing
                  (slow setup -0.775 ns, fast hold +0.051 ns before the ECO
                  rounds) equals l37's.
l37    21d3609    the release run, ``make signoff SIGNOFF_ARGS=--record`` in
                  a clean clone with an empty build folder and HOME, 05:41
                  to 07:47 UTC on 2026-12-27 (2 h 6 min), one pass from
                  synthesis to the last own check
=====  =========  ==========================================================

Run l37
-------

The sign-off command passed::

    SIGNOFF PASS kultarr_fcm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every own check passed, antenna-strict included (``runs/signoff_l37.txt``).
The run rebuilt release 1.3's layout from the same RTL and flow files. Of
the 20 figures that the command records in ``runs/signoff.csv``, 19 equal
those of l35 to the digit written: setup +0.61978 ns, hold +0.088455 ns,
cell area 825,786 um2, wire length 3,674,605 um, power 69.6449 mW and the
rest. The twentieth, ``bench_passthrough_halfwords``, is 93,548 against
93,353, since the workload run now ends with one more register read. The
own checks' reports were compared with l35's committed excerpts line by
line: the clock report (``runs/clock_report_l35.txt``), the lane skew
report (``runs/lane_skew_l35.txt``) and the power report
(``runs/power_report_l35.txt``) differ only in their header lines and, in
the power report, the run's length in the note of the power check (1.76126
ms against 1.7576 ms). Fill timing (+0.272 / +0.097 ns), timing on the
kit's 0.1.4 Liberty (+0.472 / +0.066 ns) and the stricter antenna reading
(186.2) are those of l35. ``make picture`` on l37's final database gives
the committed picture byte for byte.

Coverage is 99.451% of lines and 99.329% of branches, and the command's
mutant draw caught 28 of 30 and 19 of 20, as in l35. Its survivors are the
three of release 1.0 that ``make equivalence`` proves equivalent
(``runs/surviving_mutants.rst``).

Not run or not done
-------------------

* The command draws its mutants at random, and l37's draw holds none of
  the four named mutants (no line of ``fcm_flow_table.sv`` 240 to 259 or
  ``fcm_counter_engine.sv`` 550 to 559 in its ``mutants.csv``); ``make
  bench-mutants`` runs them.
* l37 ran 21d3609. The commits after it change documents, run records and
  ``runs/signoff.csv`` only.
