A last repair that keeps its wires
==================================

Until this pass both levels' last repairs took every signal wire off the
routed database after their repair and routed every net again along its
guide, because each earlier attempt to keep the untouched wires broke the
detailed router: a million shorts in ``runs/012``, 475,541 violations at
30% of the first pass in ``runs/014`` and 640,478 in ``runs/017``. This
pass found the cause, built the stage that keeps the wires
(``flow/common/eco_route.tcl``) and proved it on a scratch tile with a
spare buffer. Every trial ran on the databases of release 1.0 rebuilt at
``ae0fa2d`` (``runs/020``) or on the tile with spare cells of ``runs/021``.

Cause of the broken routes
--------------------------

The router itself keeps wires. Its incremental mode, taken whenever a net
of the database has a wire, skips every such net in its first three
passes and routes around it. On the routed tile of release 1.0, five
buffers put ahead of register inputs, only their ten nets stripped of
their wires, routed clean in two passes, and all 42,112 other nets came
out with wires equal point for point to their routed ones, with their
guides kept or taken off alike.

The last repairs, however, extracted the routed database in the same
session before they repaired it, and extraction rewrites every wire of the
database it runs on: in its own order, as one path with its vias, and
without the router's patches. Net ``_00000_`` of the routed tile, written
as DEF before and after ``extract_parasitics``:

.. code-block:: text

   before  + ROUTED M3 ( 20313 1125 ) ( * 1503 )
           NEW M2 ( 20313 1503 ) ( 20457 * 0 )
           NEW M1 ( 20313 1125 ) VIA12
           NEW M2 ( 20313 1125 ) VIA23
           NEW M2 ( 20313 1503 ) VIA23
           NEW M2 ( 20313 1125 ) RECT ( -23 -9 0 9 )  ;
   after   + ROUTED M1 ( 20313 1125 ) VIA12 VIA23 ( * 1503 ) VIA23 ( 20457 * 0 ) ;

42,104 of the tile's 42,115 nets changed so. The tile's last repair of
release 1.0, run with only its changed nets stripped (102 cells changed,
243 nets), stood at 466,289 violations at 30% of the first pass, the
failure of ``runs/014`` and ``runs/017``. The stage therefore reads the
routed database's parasitics from a SPEF that a session of its own writes
(``flow/common/extract.tcl``).

Pins without access
-------------------

With the parasitics read from that SPEF, the same repair of the tile
routed its 243 nets in the first pass (604 violations left, 808 in a run
with the kept nets' guides taken off), and the router stopped in its third
pass on a register pin:

.. code-block:: text

   [ERROR DRT-1231] Pin gen_tap\[17\].u_tap.estimate_triple\[5\]$_DFF_P_/D does not have access point

The top's last repair of release 1.0 stopped the same way on an SE pin
(``u_register_file/gen_bank[6].variance[55]``), after 9,501 and 887
violations in its first two passes. In its repair passes the router takes
up nets beside a violation, kept ones too, and builds each pin's access
from the access points that it computed in this session and that lie in
the pass's area. A kept wire may end on a point that is no longer one of
them. Three remedies were tried on the tile:

.. list-table::
   :header-rows: 1

   * - Remedy
     - Result
   * - the nets with a wire over the pin's cell (302) stripped and the
       router run again in the same session
     - 1,918 violations in its first pass, 31 left after the last, not
       routed
   * - first pass alone, repair passes in a new session on its result
     - DRT-1231 again in the third pass, on ``gen_unit[8]`` ``SE``
   * - both sessions with the access points stored in the database
       (``-no_pin_access``)
     - the new cells had none, and the first pass stopped with
       ``DRT-0218 Guide is not connected to design`` on ``net9199``,
       ``_00177_``, ``_06995_``, ``scan_in[3]`` and others (the log of
       that trial was overwritten, so their count is not known)

The stage as it stands runs the first pass in the repair's session and the
repair passes in a new one. If they stop on a pin without access, the nets
of that pin's cell, its clock aside, lose their wires and the repair
passes run again in a new session. If that fails too, every signal net
loses its wire and is routed along its guide, as in release 1.0, and the
log says which attempt was taken. The top's hold margin stays at 16 ps
for that reason.

Proof on a scratch tile
-----------------------

``make tile-eco-proof`` copies the finished tile, puts the spare buffer
nearest to a register input with at least 100 ps of setup and 30 ps of
hold to spare ahead of that input, and routes it with the stage, fill kept
in place. On the tile of ``runs/021``:

.. code-block:: text

   eco proof: spare_x0088_y0008_buf ahead of gen_tap\[18\].product_levels\[0\]$_DFF_P_/D, 0.378 um apart, setup 652.0 ps, hold 53.2 ps
   eco route: 0 cells changed or added, 3 nets to route (0 of them unchanged but routed again by the global router), 42572 nets keep their wires
   [INFO DRT-0199]   Number of violations = 0.
   eco route: 3 nets routed, 42572 kept their wires, 0 kept nets changed by the router's repair passes
   eco proof: gen_tap\[18\].product_levels\[0\]$_DFF_P_/D setup 634.0 ps, hold 64.4 ps

That trial ran the stage in one session, before the split above. With the
split stage, ``make tile-eco-proof THREADS=3`` on the tile of the build of
``runs/023`` (2,078 s, beside that build's sign-off) routed the same change:

.. code-block:: text

   eco route: 0 cells changed or added, 3 nets to route (0 of them unchanged but routed again by the global router), 42401 nets keep their wires
   [INFO DRT-0199]   Number of violations = 6.        (first pass)
   [INFO DRT-0199]   Number of violations = 0.        (repair passes)
   eco route: 3 nets routed, 42394 kept their wires, 3 kept nets changed by the router's repair passes
   PASS gds layers: M1, M2, V1, V2, M3, V3, M4, V4, M5, V5, M6 changed, 94 s

No layer below M1 changed in the stream (well, fin, gate, active, the
implants, LIG, LISD, V0, the threshold voltage layers and the boundary
unchanged). The layer check fails on a copy of the tile's stream with one
cell moved by a site, and on one with a cell swapped to its SLVT twin
(``make check-gds-layers-bad``, run on the tile of ``runs/020``).

Open
----

* Why the repair passes find no access point on a kept net's pin was not
  traced into the router. Placement padding around new cells and a pin
  access kept from the route stage for unchanged cells were not tried.
