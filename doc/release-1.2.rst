.. ==========================================================================
.. release-1.2.rst  Release 1.2 of the VDU block
.. ==========================================================================

==========================
VDU vector decode unit 1.2
==========================

1 Release
=========

Release 1.2 is release 1.1's function with four repairs, laid out once as
a new run of the whole flow (run 14, commit 9753a68) at the outline, macro
rows, pin order and power grid that the flow has fixed since the RTL
freeze. ``make signoff`` builds it from ``rtl/`` and runs
``signoff/vdu.toml``. ECO 1's change is part of ``rtl/``, ``model/``,
``tb/`` and the interface specification, so releases 1.0 and 1.1 are
rebuilt at commit c0db28b (``make signoff`` and ``make signoff-eco1``).

2 Changes
=========

The repairs are listed below. Each of the first three has a bench test
that fails on release 1.1's RTL and passes on release 1.2's.

.. table:: Changes from release 1.1

   ===  ==========================================================  ==================================
   no.  change                                                      interface specification
   ===  ==========================================================  ==================================
   1    ``vfwcvt.f.xu.v``, ``vfwcvt.f.x.v``, ``vfncvt.xu.f.w``,     section 4.3
        ``vfncvt.x.f.w``, ``vfncvt.rtz.xu.f.w`` and
        ``vfncvt.rtz.x.f.w`` are legal at SEW 16 as well as 32,
        with the W and N rules (bench test ``convert``)
   2    a flush that follows a full ring of 32 live and reported    sections 3.2 and 8
        versions no longer stops every later ``csr_`` report, and
        a drain waits for those reports (bench test
        ``ring_flush``)
   3    ``rob_flush_valid`` and ``rob_retire_valid`` are ignored    section 10
        while the reset indication is high (bench test
        ``reset_rob``)
   4    ``scan_en`` is timed in ``shift`` with its 5 ns budget at   integration notes, section 5
        SS and FF, in the sign-off and hand-off SDCs
   ===  ==========================================================  ==================================

The interface specification also states rules that the block already kept
and that it left to be inferred, among them the cycle counts of the drain
pulse, of decode after a flush and of ``csr_`` reports.

Sign-off
========

``make signoff SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` ran the whole
``signoff run`` of ``signoff/vdu.toml`` on run 14's final database and the
project's own checks (``checks-final``), which all passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1578 s
   PASS  faults       1 of 1 items passed, 2133 s
   N/A   record       46 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vdu: 30 passed; not applicable: frozen, antenna, levels, record

.. table:: Sign-off figures, run 14

   ==================================  ============================
   figure                              value
   ==================================  ============================
   setup slack, SS (func)              +21.8 ps
   setup slack, SS (shift)             +2,893.7 ps
   hold slack, FF (func and shift)     +3.3 ps
   port skew                           46.1 ps (limit 62.5 ps)
   clock latency at SS                 356.2 ps
   IR drop VDD                         1.37% (8.7 mV)
   power in the workload window        132.3 mW
   placed cells                        61,324
   wire                                692,401 um
   mutants killed, all and control     93.3%, 100%
   ==================================  ============================

A release run (``--release``) comparing these figures with the record was
not run in this session, and DRC was checked in sign-off's own draw of 60
of the 300 windows only; both are open.
