.. ----------------------------------------------------------------------
.. s02_reva_signoff.rst
.. Whole sign-off run of revision A that passed
.. ----------------------------------------------------------------------

=============================================
Run s02: whole sign-off of revision A, passed
=============================================

1 Setting
=========

Revision A was rebuilt with the fixes of run s01 and signed off with
``signoff run signoff/fumaria_sdc.toml --record`` in 28 minutes on 8 cores.
The run ended with ``SIGNOFF PASS fumaria_sdc: 29 passed``, with frozen,
rebuilt, levels, faults and record not applicable (nothing frozen, no
committed views, no hardened block, no project faults, figures written).
The excerpts are ``runs/excerpts/s02_reva_signoff.txt`` and
``runs/excerpts/s02_reva_paths.txt``.

2 Figures
=========

The main figures of the run are listed in the following table, with the
figures of run s01 on the earlier database for comparison.

==========================================  ============  ============
Figure                                      s01           s02
==========================================  ============  ============
setup slack, func, slow corner              +0.968 ns     +1.113 ns
hold slack, func, fast corner               +0.042 ns     +0.048 ns
setup slack, shift, slow corner             +26.25 ns     +26.25 ns
clock skew (registers)                      n/a           0.316 ns
port skew                                   n/a           0.108 ns
clock slew at the typical corner            n/a           56.7 ps
static drop, worst rail                     0.084 %       0.099 %
power, workload                             42.5 mW       42.9 mW
DRC markers (main and extra rules)          0             0
router violations                           0             0
logic cells                                 32,050        32,050
cell area (sign-off's count)                835,030 um2   838,975 um2
lines and branches covered                  100 %         100 %
mutants caught, all and control             n/a           93 %, 75 %
==========================================  ============  ============

The worst setup path runs from ``u_ingress.grp_valid`` to the use_ram select
of delay line 2, and the worst hold path from the ingress register into the
data input of delay SRAM 4. The SRAM clock pins are reached 0.22 to 0.34 ns
before the registers' mean at the slow corner, never later, and 142 hold
cells stand in front of SRAM inputs (flow clock report of this database).

Sign-off's utilisation_pct counts macros and cells over the core (62.3 %).
The specification's utilization, standard cells over the core area that
macros and halos leave free, is 51.2 % by ``scripts/check_floorplan.py`` on
the routed DEF.

3 Unchecked
===========

Sign-off ran the bench's mutants on the bench of that commit. Four
survivors change only timing that the specification leaves open or nothing
at the ports, and are listed in the README. The power figure was renewed
with ``--only bench,power --record`` after the bench gained a third
estimate in the workload run (43.3 mW).
