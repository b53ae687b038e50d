Pin access of the turned sign SRAMs (A1)
========================================

The trial floorplan of the top turns both ``fakeram_256x64`` sign SRAMs R90
and joins their M4 supply pins to the grid. ``make sign-access`` runs the
router's pin access on the floorplan and counts the supply vias. The supply
connection holds, and pin access fails::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_sign_delay.u_sign0.u_macro/rd_out[0]
    [ERROR DRT-0073] No access point for u_sign_delay.u_sign0.u_macro/rd_out[0] (fakeram_256x64).
      u_sign_delay.u_sign0.u_macro R90: without access {rd_out[0]}, the others not counted because the router stopped
      u_sign_delay.u_sign0.u_macro VDD: 385 vias from its M4 pins
      u_sign_delay.u_sign0.u_macro VSS: 385 vias from its M4 pins
    Sign SRAM access: 2 failed

Turned R90, the macro's M4 pins run across the M4 tracks, so every one of its
278 signal pins gets DRT-0419 and must be reached off track or from M5. The
picture ``firn_ddm_sign_sram_access.png`` shows ``rd_out[0]`` directly under
the end of an M4 supply-pin column, where M5 access is blocked too. The pin
also had no access point at several other positions and in MXR90. Since the
router stops at the first such pin, the other pins were not counted.

This is open and must be settled before the top is routed, by moving the
macro against the M5 grid, by changing the grid over the pin edge, or, if
neither works, by reopening the R90 orientation in the plan.
