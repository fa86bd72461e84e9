First early sign-off
====================

``make early`` runs sign-off's early check on the placed DEF. On the
configuration as it stands it fails on the port entries::

    PASS  lock         2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    FAIL  sdc          15 of 23 items passed
    PASS  placement    2 of 2 items passed

The sdc items that fail name ports that no ``[[timing.port]]`` entry
covers: the scan ports in func, every port in shift, and the drivers and
loads of all ports. The specification's limits give budgets for the
functional interfaces in func only. With three more entries in the
configuration (scan ports in func at 2.441 ns, every port in shift at
10 ns, and one driver and load for every port), the same DEF and SDC give::

    PASS  lock         2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  placement    2 of 2 items passed
    SIGNOFF PARTIAL hampi_pna (not signed off)

The exceptions check accepts the clock-to-clock maximum delays and hold
false paths, and the constrained check finds no unconstrained endpoint in
either mode. Until the configuration has those entries, ``make early`` and
``make ci-flow`` fail.
