Incremental route of a metal ECO
================================

The first version of the ECO stage followed the usual recipe on the routed
database: ``global_route -start_incremental``, the patch, the wires of the
touched nets removed, ``global_route -end_incremental`` and
``detailed_route``. It was tried on the routed layout of release 1.0 with a
test patch that moved one constant net from the tie-low cell to the
tie-high cell (4 threads, in a scratch folder). The detailed router read
every existing wire and reported this in its first pass:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 20% with 0 violations.
       Completing 30% with 514380 violations.
   Warning: marker bloat 4x width but could not find two grids to add marker cost
     marker -- src: net431
       bbox = ( 25.128, 100.116 ) - ( 25.146, 100.139 ) on Layer M3
       Completing 100% with 1335210 violations.

A second try without the global route calls, so that the touched net kept
its old global routes, gave the same counts, so the global router was not
the cause. The router does not take the base's wires as a fixed starting
point on this database, and a pass of ten minutes that leaves over a million
markers does not converge in a useful time. The run was stopped.

The stage therefore removes every signal wire after the patch and routes
again in detail within the kept global routes, which are the base's except
on the touched nets. On the same test patch this took 2,817 s on 4 threads
and ended with no router violation, and the slack at SS was +30.5 ps before
and +33.3 ps after, with hold at FF +11.5 and +11.9 ps. Sign-off's frozen
table passed on that result (base layers, pins, pin order, outline and clock
tree unchanged) and counted 27,250 nets rerouted, about half of the nets.

.. list-table::
   :header-rows: 1

   * - ECO route
     - first pass
     - result
     - nets rerouted
   * - touched nets' wires removed
     - 1,335,210 markers
     - stopped
     - not measured
   * - every signal wire removed, global routes kept
     - 7,107 markers
     - 0 violations, 2,817 s on 4 threads
     - 27,250

A metal revision made this way changes wires on every signal layer, so it
needs new masks for all of M1 to M7 and their vias, where a fix of a few
nets would need only some of them. Holding the untouched nets' wires (for
example by routing the touched nets alone in a scratch database and
splicing their wires in) was not tried.
