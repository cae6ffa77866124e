.. ==========================================================================
.. 15-retired.rst  Release 1.3 layout with the retired mark
.. ==========================================================================

=======================================================
Run 15: release 1.3, a new layout at the frozen outline
=======================================================

Release 1.3 is release 1.2's function with one repair, laid out once as a
new run of the whole flow (``make final``) at the outline, macro rows, pin
order and power grid that the scripts have fixed since the RTL freeze. The
flow, the constraints and the sign-off configuration are release 1.2's.

Repair
======

An instruction other than a vset or a fault-only-first load can retire
before decode takes it, for example while it waits behind a drain packet or
behind a queue that has no credit. Release 1.2 counted an in-flight table
entry as retired only under a retire seen after stage D had written it,
and its skid buffer compared the tag of every waiting instruction with each
flush. Once the reorder buffer's tags had moved 128 on, such an entry read
as younger than any flush and as not yet retired:

- a flush then took the entry's position as the kill position and killed
  every later micro-op, including those of older, live instructions;
- a retire left the entry at the table's head, so the table ran out of room
  and decode stopped for good;
- a flush of the skid buffer dropped a retired instruction that was still
  waiting.

The skid buffer now marks each waiting instruction, in the port register or
in the buffer, at the first retire that covers its tag, and never compares
that tag again. Stage D writes the mark into the in-flight table with the
entry, and a marked entry leaves in the next cycle and never counts as
flushed. The other tag comparisons were read for the same fault. The
tracker's and the ``csr_`` unit's compare versions and reports of vsets and
fault-only-first loads, which retire only after their reports, and the
tracker already keeps a retired flag per version. The queue and the back
half kill by position.

The bench tests
===============

Five tests joined the run ``+test=dequeue``, which is now
``+test=dequeue,retired_flush,retired_stream,retired_input,retired_entry,retired_pair``:

.. table:: Bench tests of the retired mark

   ==================  ============================================================
   test                what it drives and checks
   ==================  ============================================================
   ``retired_flush``   an instruction retires behind a drain; 127 tags later
                       vadd.vv B and a flush of the newest tag; B's micro-op must
                       arrive
   ``retired_stream``  the same up to B, then a retire of the newest tag and 160
                       vadd.vv, which must all be transferred and delivered
   ``retired_input``   the same through the skid buffer, behind 48 micro-ops
                       without credit, in three rounds: a later flush, a later
                       retire with a stream, and a flush of the retired tag while
                       the instruction waits
   ``retired_entry``   as ``retired_flush``, with the retired instruction held at
                       each skid-buffer entry from 1 to 5 when its retire comes
   ``retired_pair``    a retired P and an unretired Q written in one cycle and a
                       flush of P's tag, in 66 rounds, so that Q takes every
                       in-flight table index; Q's micro-op must never appear
   ==================  ============================================================

The bench's lane-sequencer model never squashes a micro-op of a retired
instruction, and its end check waits for every micro-op of every
transferred instruction that was not flushed, retired or not.

On the RTL of release 1.2 each of the first three fails when run on its
own (the first error of each follows), and the whole run stops in the
first:

.. code-block:: text

   +test=retired_flush
   ERROR cycle 108: retired_flush: B, older than the flush: 0 of 1 micro-ops of tag d9 on uop_ within 40 cycles of cycle 68
   +test=retired_stream
   ERROR cycle 589: retired_stream: vadd.vv after the retire of the newest tag: 67 of 160 transferred and 62 delivered within 480 cycles
   +test=retired_input
   ERROR cycle 216: retired_input: B, older than the flush: 0 of 1 micro-ops of tag 0c on uop_ within 40 cycles of cycle 176

On release 1.3's RTL all 12 runs pass. The marker check still fails on a
damaged copy of the RTL whose marker carries the flush tag plus or minus
one, or comes ten cycles late.

Layout
======

Synthesis gave 56,210 standard cells and the 20 macros (release 1.2:
55,486). The chains hold 9,157 flip-flops, 75 more than release 1.2's: the
mark takes 6 in the skid buffer and 64 in the in-flight table, and the
other 5 were not traced. The flow then ran unchanged, at 8 threads and the
router at 12. The global route closed with no overflow (M2 61.5%, M3 65.3%)
and 853,971 um of wire, at setup +8.1 ps at SS and hold +2.0 ps at FF after
repair.

.. table:: Router passes, run 15 against run 14

   ====  ==========  ==========
   pass  run 14      run 15
   ====  ==========  ==========
   0     15,133      21,722
   1     2,762       2,889
   2     2,104       2,074
   3     112         67
   4     10          1
   5     0           0
   ====  ==========  ==========

The router took 1 h 2 min and at most 30.1 GB, and left 725,450 um of
wire (M2 50,349, M3 152,760, M4 150,478, M5 187,488, M6 92,487, M7 91,885)
and 728,903 vias. The chain from synthesis to the final database took
1 h 29 min. On the route stage's extraction:

.. code-block:: text

   route: setup slow worst     12.5 ps  total        0.0 ps
   route: hold  slow worst     13.9 ps  total        0.0 ps
   route: hold  fast worst      0.4 ps  total        0.0 ps
   eco: hold round, 8 endpoints under 3.0 ps, 8 swaps
   eco: 64596 routed nets, wires unchanged
   eco: setup slow worst     12.5 ps  total        0.0 ps
   eco: hold  fast worst      3.0 ps  total        0.0 ps

The ECO stage's eight flavour swaps cleared hold, and its wire comparison
found every net's wire unchanged. The abstract equals release 1.2's byte
for byte.

.. image:: 15-final.png
   :width: 280

Signal slew
===========

The first sign-off run on this database failed one check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 213 s
           fail slew/func/SS: 4 pins over; worst scan_out_buf0/A 0.3269 ns (at most 0.32), _51322_/A 0.3209 ns (at most 0.32)

The four pins lie on one net, the end of scan chain 0. Its driver, a
skid-buffer flop (``u_front.u_input.port_entry[351]``, SDFHx1 LVT), feeds
two loads beside it and ``scan_out[0]``'s buffer on the south edge. The
ECO stage's own report listed the same four pins, but the stage repaired
only clock slew, hold and setup. It now has a signal slew round ahead of
those: every net with a pin over 310 ps at SS gets its driver one flavour
faster. The round found this one net and made the flop SLVT, which reads
284.0 ps at ``scan_out_buf0/A``; no other pin lies above 308.5 ps. The
stage was run again from the routed database (``make final``), with the
same hold swaps and timing:

.. code-block:: text

   eco: signal slew round, 1 nets over 310.0 ps at SS, 1 swaps
   eco: signal slew round, 0 nets over 310.0 ps at SS, 0 swaps
   eco: hold round, 8 endpoints under 3.0 ps, 8 swaps
   eco: 64596 routed nets, wires unchanged
   eco: setup slow worst     12.5 ps  total        0.0 ps
   eco: hold  fast worst      3.0 ps  total        0.0 ps

The first run's other checks passed except ``faults``, which was stopped
unfinished when the database changed.

Sign-off
========

``make signoff SIGNOFF_JOBS=13 SIGNOFF_ARGS=--record`` ran the whole
``signoff run`` of ``signoff/vdu.toml`` on the repaired final database and
the project's own checks (``checks-final``), which all passed, in 1 h 1 min.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 819 s
   PASS  slack        36 of 36 items passed, 820 s
   PASS  mutants      2 of 2 items passed, 1722 s
   PASS  faults       1 of 1 items passed, 1483 s
   N/A   record       46 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vdu: 30 passed; not applicable: frozen, antenna, levels, record

.. table:: Sign-off figures, run 15 against run 14

   ==================================  ====================  ====================
   figure                              run 14                run 15
   ==================================  ====================  ====================
   setup slack, SS (func)              +21.8 ps              +12.5 ps
   setup slack, SS (shift)             +2,893.7 ps           +2,792.7 ps
   hold slack, FF (func and shift)     +3.3 ps               +3.0 ps
   port skew, shift at SS              46.1 ps               81.4 ps (limit 500)
   port skew, func at SS               36.9 ps               59.3 ps (limit 62.5)
   clock slew at TT                    43.5 ps               47.2 ps (limit 60)
   clock latency at SS                 356.2 ps              382.3 ps
   IR drop VDD, VSS                    1.37%, 1.32%          1.37% (8.64 mV), 1.32% (8.33 mV)
   power in the workload window        132.3 mW              132.7 mW
   placed cells                        61,324                63,084
   wire                                692,401 um            725,450 um
   mutants killed, all and control     93.3%, 100%           86.7%, 100%
   ==================================  ====================  ====================

The port skew in ``func`` rose to 59.3 ps of the 62.5 ps allowed, at a
tracker version register (``u_front.u_tracker.g_version[17].stored_vtype[2]``,
441.6 ps against a mean of 382.3 ps). The tree builder's balancing was
not changed for this run, and the cause was not traced.

Of the 30 mutants drawn, four survived. Two are the equivalent survivors
of release 1.2 (bit 124 of the south row's read data, and the cracker's
free count reset to 6). The other two are in the new logic: a retire that
misses the mark of skid-buffer entry 2 only, and table entry 44 taking
slot 0's mark when it is written second. Neither is equivalent, and no
test put a retired instruction at either entry. The tests
``retired_entry`` and ``retired_pair`` were written for them and fail on
hand-mutated copies of the RTL:

.. code-block:: text

   ERROR cycle 2055: retired_entry, entry 2: B, older than the flush: 0 of 1 micro-ops of tag b6 on uop_ within 40 cycles of cycle 2015
   ERROR cycle 4128: retired_pair, round 48: micro-op of Q (tag 0c) on uop_ in cycle 4128, after the marker in cycle 4124

Release run
===========

``signoff run signoff/vdu.toml -j 10 --release`` ran on the same database
from a clean clone of commit cc3f7f1 in 1 h 0 min, with the same
figures:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 1410 s
   PASS  record       48 of 48 items passed, 0 s
   SIGNOFF PASS vdu: 31 passed; not applicable: frozen, antenna, levels

Its bench had neither ``retired_entry`` nor ``retired_pair``, so the same
two mutants survived in it. Both tests came in commit becc4c3, on which
``signoff run --only`` of the function checks passed bench, coverage,
gatesim and mutants, with 28 of the same 30 mutants caught (release 1.3
notes, section 6).
``.ci/run`` passed on a clean clone of becc4c3 with an empty HOME in
18 min 46 s.

Six more DRC draws (seeds 2 to 7) found no marker; the windows they
reached were not counted. Not checked: the cause of the port skew in
``func`` rising from 36.9 to 59.3 ps.
