signoff-13
==========

``make signoff THREADS=8`` of the level ``tiree_gwi`` on commit d0dafa0,
from an empty build folder, with the locked files of release 1.2 beside it
(the base's limits, bench and RTL, and the new limits of
``tiree_gwi_eco1``). The work tree also held the first documents of release
1.2, none of them read by the flow, so the layout flow is that of b96eb34
(release 1.1). The run rebuilt release 1.1 as the start of the release 1.2
ECO, and took 48 minutes.

The sign-off command ended **SIGNOFF PASS** with 30 checks, the lock and the
record among them::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        84 of 84 items passed, 190 s
    PASS  lvs          11 of 11 items passed, 704 s
    PASS  drc          3 of 3 items passed, 1347 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tiree_gwi: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of signoff-12 came out again to the last digit: setup / hold
1.812 / 0.062 ns, clk_core insertion at ss 3.148 / 3.182 ns with 0.421 ns
of skew, standard cells 2.652 / 25.040 mW idle / load at tt (10.6 %), rate
change 155.9 / 199.2 ns, and the scan flush of all 8 chains. The views of
``make views`` were written with the new recipe, nine Liberty views among
them, and all passed their checks.

eqcheck on the routed netlist of this layout (10_eco) against the RTL, with
the synthesis of the release as hints, ended INCONCLUSIVE (exit 2), finding
no relation between the registers, as it did on the routed netlist of the
ECO (run eco1-1). The flow runs it on the placed netlist only, and the
sign-off's equiv and rtl checks prove the routed one.
