Rule report of the release layout
=================================

An excerpt of ``build/checks/rule_report.md``, which ``make rule-report``
writes on the final routed block (``build/pnr/final.def``) of release run
s4. The full report also lists the 273 cells, taken from the kit's
Liberty, that have five or more signal pins and keep a free site on each
side.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Rule
     - Violations
     - Scope
   * - 1
     - 0
     - 239 clock tree nets, 0 with metal off M5 to M7 away from pins
   * - 2
     - 0
     - 36,389 instances of 273 listed cells
   * - 3
     - 0
     - 760 reserved tracks on M6 and 1,519 on M7, 153,062 M6 and M7 shapes

In the same run, ``make rule-report-planted`` planted one violation of each
rule in a copy of the layout, and each count rose by it::

    rule-report-planted: rule 1, 0 violations as routed, 1 planted
    rule-report-planted: rule 2, 0 violations as routed, 1 planted
    rule-report-planted: rule 3, 0 violations as routed, 1 planted
    rule-report-planted: each planted violation was counted
