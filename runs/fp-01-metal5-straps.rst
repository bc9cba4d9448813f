Floorplan 1: Metal5 straps over the rows
=========================================

The first power grid drew Metal5 straps (2.0 um wide, 30.24 um pitch) over
the whole core, on top of the Metal1 rails and under the TopMetal1 straps. The
Metal1 rails join the TopMetal1 straps through via stacks at every crossing.
pdngen could not place the stacks of one net wherever they had to pass a
Metal5 strap of the other, and stopped::

    [WARNING PDN-0178] Remaining channel (10.0800, 147.2000) - (2267.5200, 238.3600) on Metal1 for nets: VSS
    [WARNING PDN-0178] Remaining channel (10.0800, 389.1200) - (2267.5200, 1130.4400) on Metal1 for nets: VSS
    [WARNING PDN-0178] Remaining channel (10.0800, 1296.3200) - (2267.5200, 1372.3600) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs parallel to the rails, so straps there give the rows no
connection of their own. Straps centred on rails of their own net, at a pitch
of 37.8 um, still left eleven channels. The fix keeps Metal5 straps only where
they are needed, over the SRAMs, as a macro grid that crosses their Metal4
supply pins (VDD!, VDDARRAY!, VSS!) and is fed by the TopMetal1 straps above.
Metal5 stays free for signals over the rows.

.. list-table::
   :header-rows: 1

   * - grid
     - channels left
     - result
   * - Metal5 straps over the core
     - 11
     - PDN-0179, floorplan stops
   * - Metal5 straps over the SRAMs only
     - 0
     - grid built; check_power_grid clean on VDD and VSS after placement

Each SRAM gets four Metal5 straps a net, with 208 Metal4 to Metal5 vias a net on
a 256x48 macro and 144 on a 256x32 macro, and 32 (or 20 to 24) vias up to
TopMetal1. The static drop through this grid is not measured yet; it is judged
at sign-off from the routed layout.
