power-vcd-1: VCD identifier codes that the timer's reader misreads
===================================================================

The power check reads the idle and workload VCDs that the simulator writes
on the routed netlist. On the layout of commit 1ef5366 (run release-1.1-a)
it stopped before its figures, and ``power.log`` ended in ``Error: stoll``.

Cause
-----

The timer's VCD reader takes every whitespace-separated token by its first
character and has no case for real values. In ``r1000000000 #g;`` it skips
the value and then reads the code ``#g;`` as a token of its own, which it
takes for a time stamp, and ``stoll("g;")`` throws. In the idle VCD of
release-1.1-a this is line 858,638, the first value of the bench's real
``latency_min``. Vector codes that begin with ``#`` (``b10 #``, ``bx #B3``)
read correctly, because the reader takes the token after a vector value as
its code.

The same gap can also spoil the activity silently. A real whose code begins
with a value character is read as a scalar change of another variable:
``r0 Xg;`` counts an X on the net whose code is ``g;``. In release-1.1-a the
reals with codes ``z47``, ``Xg;`` and ``ug;`` would put Z, X and U values on
the nets ``_002374_`` and ``_002867_`` of the block, 88 times in the
workload VCD, once a reader got past the first ``#``.

Change
------

``scripts/vcd_rename.py`` writes a copy of each VCD beside it
(``idle.renamed.vcd``, ``workload.renamed.vcd``) and ``check-power-ratio``
reads the copies. The simulator's VCDs are left as written. Every code that
begins with ``#`` is renamed, for every type of variable, and so is every
code of a real variable that begins with a character the reader acts on
(``#``, ``0``, ``1``, ``b``, ``u``, ``x``, ``z``). A renamed code is the old
one behind a prefix, chosen as the shortest that gives no clash with a kept
code (``!!!`` in these files, ``!`` in the case). The step fails on any
line of a form it does not know, with the line number. It works on blocks
of whole lines, because a loop over the 590 million lines of the workload
VCD in Python takes about 20 minutes.

On release-1.1-a it renamed 2,615 of 245,349 codes, 5 of them of reals,
and took about 25 s for the idle VCD (78 MB) and 3 minutes for the workload
VCD (2.95 GB) on a machine running other jobs. Removing the prefix from the copies
gives back both VCDs byte for byte.

Case
----

``tests/cases/power_ratio/hash_codes.vcd`` has a clock, three scalars
(``scan_en`` with code ``#s``), the 6-bit vector ``d`` with code ``#d``, a
real with code ``#g;`` and a real with code ``x"``, where ``"`` is the code
of ``count_enable``. Read directly, the old way, it stops::

   Error: stoll

Renamed, every pin reads as ``hash_codes.activity`` says (transitions and
time high over 49,998 ps)::

   count_enable  transitions   2.00 (2) time high  16649.3 ps (16666) from vcd
   d[0]          transitions   2.00 (2) time high  16649.3 ps (16666) from vcd
   d[5]          transitions   1.00 (1) time high  16649.3 ps (16666) from vcd
   vcd activity: pass

With only the ``#`` codes renamed, ``count_enable`` reads 2.50 transitions
and the case fails. ``tab_in_real.sed`` puts a tab between a real value and
its code, which the renaming would pass over, and the step fails on it::

   FAIL vcd rename: build/edca/checks/cases/tab_in_real.vcd line 33: cannot read 'r29.465\t#g;'

Both run in ``make check-cases-own``, and the busy-idle case of the power
check now reads its VCD through the same step, with the same figures as
before. The case target ran in 12 s in a scratch clone, on the stitched
netlist of release-1.1-a.

Figures
-------

``make check-power-ratio`` on the routed netlist, slow SPEF and VCDs of
release-1.1-a (commit 1ef5366), 12.5 minutes with the renaming and the
timer on 4 threads::

   group               idle mW  workload mW
   Clock                0.6780       3.9000
   Total                1.0400       8.9600
   standard cells       1.0277       8.9016
   ratio 0.115 (limit 0.15)
   power ratio: pass

============================== ==================== ====================
figure                         before               after
============================== ==================== ====================
idle, standard cells           none (Error: stoll)  1.0277 mW
sustained, standard cells      none                 8.9016 mW
idle / sustained (limit 15%)   none                 11.5%
============================== ==================== ====================

Not checked
-----------

The mended check has not run on the release layout (commit e3b360b) or in
``make ci``. The copies add 3 GB to the build. A simulator that writes
another line form (a tab, a vector value with other characters, a comment
among the value changes) stops the check until the step knows that form.
