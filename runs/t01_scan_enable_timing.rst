.. ----------------------------------------------------------------------
.. t01_scan_enable_timing.rst
.. Run t01, timing of scan_en in shift mode before and after its case
.. analysis was taken out
.. ----------------------------------------------------------------------

==========================================================
Run t01: ``scan_en`` in the shift timing of release 1.3
==========================================================

The shift constraints had held ``scan_en`` at 1 by case analysis since
they were written, and the functional constraints hold it at 0, so
sign-off of both revisions timed no path from it in either mode, and the
hand-off shift constraints carried the same case analysis. The 20 ns shift
budget of ``scan_en`` was therefore never checked. The flow's own reading
of the functional constraints leaves ``scan_en`` free with its setup at the
core clock untimed; the reason given for that, that shift mode times it,
was not true either. Commit 21c457b takes the case analysis out of the
shift constraints, keeps ``test_mode`` held high, and states in the
functional constraints what each reading times.

1 Runs
======

On 2026-12-25 both revisions were built with ``make all`` from the
repository into an empty build folder (six threads), and their final DEF
and GDS equalled ``eco/release_1.3.digests`` (``scripts/layout_digest.py
check``). The sign-off command then timed each revision with ``signoff run
... --only timing``, each run with its own ``--out``: first with the
constraints of commit 02acdf9 (before), then with the shift constraints of
commit 21c457b (after), on the same layouts. Each run took about 2.5
minutes. The layouts were then rebuilt from 21c457b, whose functional
constraints differ in comments only, from synthesis on, and equalled the
same digests again.

2 Result
========

Every check of the timing group passed in all four runs, and the
functional figures did not move (setup +1.2995 ns and hold +0.0803 ns in
A, +1.6596 ns and +0.0324 ns in B). The count of timed endpoints rose by
8,165 in A (33,092 to 41,257) and by 8,162 in B (33,086 to 41,248), and the
count of exceptions fell from 4 to 3, the case analysis on ``scan_en`` no
longer among them.

``scripts/port_paths.py`` reads the sign-off command's per-endpoint slacks
of the shift mode (``timing/shift/CORNER/sta.tsv``) and counts the
endpoints whose worst path starts at ``scan_en``. Before the change no
endpoint at any corner of either revision had one. After it, 8,165
endpoints in A (7,994 scan flip-flops and 171 clock gates) and 8,162 in B
(7,994 and 168) have setup and hold paths from ``scan_en`` at every corner,
with the worst slacks in the following table (ns).

========  ===============  ===========  ===========
Revision  Corner           Setup        Hold
========  ===============  ===========  ===========
A         slow_1p08V_125C  +20.432      +1.027
A         fast_1p32V_m40C  +26.237      +0.195
B         slow_1p08V_125C  +21.397      +0.800
B         fast_1p32V_m40C  +26.554      +0.268
========  ===============  ===========  ===========

In A the worst setup path from ``scan_en`` is now the worst setup path of
the shift mode: 22 buffer and inverter stages carry ``scan_en`` to the SCE
pin of a clock gate in 8.3 ns at the slow corner, within the 30 ns that
the 20 ns budget leaves of the 50 ns scan period. The worst hold paths from
``scan_en`` end at SCE pins of bus-slave flip-flops (A) and solver
flip-flops (B) at the fast corner. The worst hold of the whole shift mode
(+0.087 ns in A, +0.043 ns in B) stays on other paths, as before. No repair
was needed, so release 1.3's layouts stand.

The flow's functional reading, which leaves ``scan_en`` free, times its
hold with the same input delay, uncertainty and derates as the shift mode
does, and repairs it. Its setup at the core clock stays untimed there
(Fumaria-SDC Design Review, finding T6), and the shift mode now times it
at the scan clock.

The excerpts are ``t01_scan_en.txt`` (written by ``python3
scripts/port_paths.py --port scan_en --mode shift`` with the four run
folders), ``t01_reva_scan_en_setup.txt`` (the worst shift setup path of A
after the change) and ``t01_signoff.txt`` (the four runs' summaries).
``scripts/port_paths.py`` stops with an error where a folder holds no
corner or a slack line can't be read, as it did on a folder without timing
reports.

The whole sign-offs of both revisions with the new constraints are runs
c12 (failed on the record check alone) and c13 (passed).
