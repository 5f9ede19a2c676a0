The flow's setup against sign-off's
===================================

On the release 1.0 layout the flow's last stage report read the worst setup
at the slow corner as +108.8 ps and sign-off as +120.7 ps, on the same path
(``u_back.u_output.cursor[0]`` to ``cursor[9]/D``, func). The clock
arrivals, uncertainty, pessimism removal and setup time of the two reports
agree within 1.6 ps together. The gap lies in the data path, 714.1 ps in the
flow against 702.8 ps in sign-off.

Each factor was taken out alone by timing the release 1.0 layout again, once
in the router with one setting changed and once in OpenROAD as sign-off
times it.

.. list-table::
   :header-rows: 1

   * - Factor
     - Run
     - Worst setup, SS (ps)
     - Gap explained (ps)
   * - none
     - the flow's stage report
     - 108.80
     -
   * - none
     - sign-off
     - 120.65
     -
   * - parasitics
     - the router with sign-off's SPEF
     - 116.23
     - 7.43
   * - parasitics
     - OpenROAD with the router's SPEF
     - 113.26
     - 7.39
   * - delay for gate inputs driven by one net
     - the router's own extraction, that delay off
     - 113.23
     - 4.43
   * - both
     - the router with sign-off's SPEF, that delay off
     - 120.63
     - 11.83
   * - Liberty, derates, uncertainty, port budgets
     - same files and constraints in both
     - 120.65
     - 0

The router's own extraction gave the wires 9.2% more capacitance than
sign-off's (45.48 against 41.66 pF, 14.5% more on the median net), from the
same rules file, and every arc of the path was 0.1 to 1.3 ps slower for it.
The router also adds delay where one net drives two inputs of a gate, which
sign-off's timer does not: on ``_34125_`` (AO331x1, A1 and B1 on one net)
that was 3.6 ps of the 4.4.

The final and ECO stage reports now read a SPEF that OpenROAD extracts from
the stage's DEF with the rules and cut resistances of sign-off's extraction,
with the router's joint-input delay turned off (``tools/README.rst``). On
the release 1.0 layout the report then gave +120.6 ps on the same path, and
on the first layout with the clock gates the flow's +72.4 ps equalled
sign-off's +72.4 ps before the ECO.

Not changed: the repairs after the tree and after global routing, and the
ECO's own timing, still run with the router's delay for joint inputs, which
leaves them up to about 4 ps pessimistic on such paths. The flow's port
budgets can count from a different register than sign-off's, because the
reference is chosen over every mode's scenes in one session; on the release
1.0 layout that left output setup 15 ps pessimistic and input hold 10.5 ps
optimistic in the flow. The ECO reads the constraints the same way, so an
input hold miss that only sign-off sees would be left to the next sign-off
run. None was seen in release 1.1.
