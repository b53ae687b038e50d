Pin access of the sign SRAMs (A1)
=================================

The top floorplan first turned both ``fakeram_256x64`` sign SRAMs R90 and
laid them end to end along the north side of a 30 um spine's east half, with
their pins facing down into the spine. ``make sign-access`` runs the router's
pin access on ``build/firn_ddm/2_floorplan.odb``, tests every signal pin of
both SRAMs and counts the supply vias on their M4 pins. The first part of this
record is the study of the turned SRAMs. The second part covers the unturned
placement that replaced it.

Result, turned R90
------------------

The supply connection holds on both SRAMs. No signal pin of either SRAM can be
reached by the router, and no position of a turned SRAM changes that, so the
R90 orientation must be reopened. This is what the check reported then::

    u_sign_delay.u_sign0.u_macro VDD: 385 vias from its M4 pins
    u_sign_delay.u_sign0.u_macro VSS: 385 vias from its M4 pins
    [ERROR DRT-0073] No access point for u_sign_delay.u_sign0.u_macro/rd_out[0] (fakeram_256x64).
      full run: stopped, 0 pins with no track through their center
      probing each SRAM pin alone, with 165 instances kept near the SRAMs
      u_sign_delay.u_sign0.u_macro R90: 0 signal pins reached, 139 without access {rd_out[0]} {rd_out[1]} ...
      u_sign_delay.u_sign1.u_macro R90: 0 signal pins reached, 139 without access {rd_out[0]} {rd_out[1]} ...
    Sign SRAM access: 278 failed

Cause
-----

Every signal pin of the macro is a 24 x 24 nm M4 square on its long edge. The
abstract covers the whole footprint on M1 to M4 with an obstruction, and a
96 nm wide M4 supply column ends 24 nm from the pin row above every fourth
pin. M4 is horizontal and RECTONLY, which the router treats as unidirectional,
so no vertical M4 wire is allowed. Unturned, the pin edge is vertical and each
pin is left westward along an M4 track, which is how the macro is meant to be
reached. Turned R90, the pin edge is horizontal. The only M4 exit out of the
macro is then the wrong way, and every horizontal exit or via landing lies in
the obstruction beside the pin (``VIA45`` has a 46 nm M4 enclosure along x).
Under a column end, the 72 nm spacing that M4 requires next to wide metal is
broken as well.

The top is not involved. With every supply wire removed from the floorplan,
the router stops on the same pin. In a scratch block that holds one SRAM, with
the kit's tracks, no power grid and each pin probed on its own, the pins
reached were:

.. list-table::
   :header-rows: 1

   * - Orientation
     - Abstract
     - Pins reached of 139
   * - R0, R180, MX, MY
     - as delivered
     - 139
   * - R90, R270, MXR90, MYR90
     - as delivered
     - 0
   * - R90
     - without the supply columns
     - 0
   * - R90
     - without the M4 obstruction
     - 104
   * - R90
     - without both
     - 139

The 35 pins left without access when only the obstruction is removed are
exactly those under a supply column end (``rd_out[0]``, ``rd_out[4]`` and so
on). The ``pin_access`` options for via-in-pin layers and for the via access
layer left the turned SRAM at 0 pins. The edited abstracts were scratch copies
for this test and are not used by the flow.

Changes to the turned floorplan
-------------------------------

The floorplan put the pin centers on M5 tracks only, 12 nm off the M4 tracks,
which gave DRT-0419 for all 278 pins. It now also moves each SRAM down by
36 nm so that the pin centers lie on M4 tracks. This removes the warnings but
not the failure, because the cause lies in the abstract.

The check stopped at the first pin, because the router raises DRT-0073 on the
first pin without an access point and gives up. It now probes each SRAM pin on
its own in the same session, after cutting the floorplan down to the cells and
supply shapes within 5 um of the SRAMs, and counts the pins without access.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - SRAM origins (um)
     - (173.640, 130.980), (218.664, 130.980)
     - (173.640, 130.944), (218.664, 130.944)
   * - DRT-0419 warnings
     - 278
     - 0
   * - Full pin access run
     - stops with DRT-0073 on ``rd_out[0]``
     - the same
   * - Signal pins without access
     - not counted
     - 278 of 278
   * - Supply vias on the M4 pins, each SRAM
     - 385 VDD, 385 VSS
     - 385 VDD, 385 VSS
   * - Top placement, setup WNS at SS
     - +128.3 ps (T3)
     - +125.6 ps

The floorplan check passes on the new placement, and the top's worst paths
still run from the BIST reset register into the output stage.

Ways forward
------------

Either of these would let the router reach the sign SRAMs:

- Place the SRAMs unturned (R0 or MY), with the pins facing along the spine.
  Each SRAM is then 42 um tall, so the spine must grow from 30 um to at least
  45 um (42 um and two 1.5 um halos), and the die from 268.38 um to 283.50 um
  tall. The floorplan check's spine range and SRAM rule change with it.
- Keep the turned placement with a memory view made for it, with the pins on a
  vertical layer along the long edge, or with the obstruction cut back around
  each pin and the supply columns kept at least 72 nm from the pin row.

Unturned SRAMs in a 45 um spine
-------------------------------

The first way forward is now the floorplan. Both SRAMs stand unturned and
mirrored (MY), which moves the pin edge from the west to the east side of each
macro. The merge and output stage sit at the spine's east end, so every pin
faces the logic it talks to. A 42 um tall SRAM does not fit end to end in the
spine, so the two stand side by side, starting 9.5 um east of the die's middle
line, with 3 um between them (two 1.5 um halos). The west SRAM's pins leave
through that gap and cross the east SRAM above M4.

The spine is the SRAM height plus a halo on either side, 42 + 2 x 1.5 = 45 um.
Rounding the die height up to the 0.54 um row pair makes it 45.14 um. Each
SRAM is moved up to the next M4 track for its pin centers, which leaves
1.54 um below and 1.60 um above it. The die grows from 328.32 x 268.38 um to
328.32 x 283.50 um, and the aspect ratio falls from 1.22 to 1.16.

Unturned, the M4 supply pins run flat, so the M6 straps of the turned layout
would no longer cross them. The grid over each SRAM is now seven pairs of M5
straps at a 2.16 um pitch, counted from the west edge, with vias down to the
M4 pins and up to the M8 mesh. The last strap ends 2.45 um from the pin edge.

The check now cuts the floorplan down to the 312 instances within 5 um of the
SRAMs before pin access, because pin access on the whole top ran for more than
half an hour without finishing. Every signal pin of both SRAMs gets a net of
its own and the router looks at all 278 in one run. The router raises
DRT-0073 and stops on the first pin without an access point, and the check
then probes each pin alone. This is what the check reports on the new
floorplan::

    u_sign_delay.u_sign0.u_macro VDD: 371 vias from its M4 pins
    u_sign_delay.u_sign0.u_macro VSS: 378 vias from its M4 pins
    u_sign_delay.u_sign1.u_macro VDD: 371 vias from its M4 pins
    u_sign_delay.u_sign1.u_macro VSS: 378 vias from its M4 pins
    kept 312 instances and the supply shapes near the SRAMs
    #macroGenAp            = 139
    #macroValidPlanarAp    = 139
    #macroValidViaAp       = 0
    #macroNoAp             = 0
    [INFO DRT-0166] Complete pin access.
    pin access on 278 pins: finished, 0 pins with no track through their center
    u_sign_delay.u_sign0.u_macro MY: 139 signal pins reached, 0 without access
    u_sign_delay.u_sign1.u_macro MY: 139 signal pins reached, 0 without access
    Sign SRAM access: every pin reached and both supplies joined

The same script on the turned placement still fails, as it must::

    [ERROR DRT-0073] No access point for u_sign_delay.u_sign0.u_macro/rd_out[0] (fakeram_256x64).
    pin access on 278 pins: stopped, 0 pins with no track through their center
    u_sign_delay.u_sign0.u_macro R90: 0 signal pins reached, 139 without access
    u_sign_delay.u_sign1.u_macro R90: 0 signal pins reached, 139 without access
    Sign SRAM access: 278 failed

The floorplan check expects MY with the pins facing east and a spine of 45 to
46 um. On the turned placement it fails five times (both SRAMs turned R90,
both with the pins facing south, spine 30.02 um), and on the new placement
every line passes.

``firn_ddm_sign_sram_access.png`` shows the lower east corner of the west
SRAM, with the M4 pins on its east edge, the flat M4 supply pins, the last
M5 strap pair and the M4 obstruction in red.

.. list-table::
   :header-rows: 1

   * - Figure
     - Turned R90, 30 um spine
     - Unturned MY, 45 um spine
   * - Die (um), aspect
     - 328.32 x 268.38, 1.22
     - 328.32 x 283.50, 1.16
   * - Spine (um)
     - 30.02
     - 45.14
   * - SRAM origins (um)
     - (173.640, 130.944), (218.664, 130.944)
     - (173.672, 120.720), (193.400, 120.720)
   * - Signal pins reached, each SRAM
     - 0 of 139
     - 139 of 139
   * - Supply vias on the M4 pins, each SRAM
     - 385 VDD, 385 VSS (from M6)
     - 371 VDD, 378 VSS (from M5)
   * - Top placement, setup WNS and TNS at SS
     - +125.6 ps, 0.0 ps
     - +211.0 ps, 0.0 ps

The top's worst path after placement is now a scan input into
``u_partition1``. The top was synthesized again for this run, and the
netlist's instance names differ from the earlier one, so the change in WNS
cannot be laid on the floorplan alone.

Not checked
-----------

The router gives no reason for a rejected access point in batch mode, so the
spacing cause for the 35 pins under the column ends of a turned SRAM is read
from the geometry and the scratch tests. The unturned SRAMs were checked for
access points only. Nothing was routed, so whether the west SRAM's 139 pins
escape through the 3 um gap, and whether the spine traffic fits over the SRAMs
on M5 to M7, is open until the top is routed.

R0 at the spine's east end
--------------------------

After the global-route overflow of run T5 (``runs/top_route.rst``) the sign
SRAMs moved to the spine's east end and turned to R0, pins west. ``make
sign-access`` on that floorplan reports every pin reached and both supplies
joined::

   u_sign_delay.u_sign0.u_macro R0: 139 signal pins reached, 0 without access
   u_sign_delay.u_sign1.u_macro R0: 139 signal pins reached, 0 without access

The picture ``firn_ddm_sign_sram_access.png`` now shows the west pin edge.
