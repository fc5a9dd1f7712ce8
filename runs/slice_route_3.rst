Slice with dense M5 straps over the upright SRAMs
=================================================

``slice_route_2`` missed the static drop limit (1% at the slice) with
1.22% on VDD and 1.25% on VSS, all of it at the miss-queue register file,
which stands upright at the south end of the centre. The signoff voltage
map of that run put every other instance under 0.62%, and the register
file's supply pins are M4 rails across its 8.36 um width: on the core
grid's 5.4 um M5 pitch each rail got one or two vias (18 M4-to-M5 vias on
VDD over the whole macro, counted on the grid database).

``slice_route_3`` gave the grid of upright SRAMs its own M5 straps,
0.12 um wide at a 1.08 um pitch, tied to the M6 straps, from the same
netlist and floorplan: 152 M4-to-M5 vias per supply over the register
file. The slice then went the whole way on 6 threads (detailed route
1 h 37 min, no marker left; register insertion delay 331.8 ps), and a
``signoff run`` of it on 4 threads was stopped after these groups:

.. list-table::
   :header-rows: 1

   * - Check
     - ``slice_route_2``
     - ``slice_route_3``
   * - slack
     - setup -28.5 ps on 6 endpoints, hold -1.2 ps
     - setup -16.0 ps on 2 endpoints, hold met
   * - electrical
     - port_buffers fail on ``scan_in[3]``
     - all items met (the pending row's item passes)
   * - ir
     - 1.22% VDD, 1.25% VSS, at the register file
     - 2.62% VDD, 18.4 mV, along the row just above ``g_way[0]``'s SRAM

The new drop is on one placement row, from x = 1.1 to 19 um at
y = 104.49 um, the width of the line SRAM ``g_way[0]`` (top edge at
102.48 um)::

  fail drop/VDD: 2.622 % (at most 1), 18.4 mV at u_state.g_row[194].row_data[10]$_DFF_P_ (6.723, 104.49)

That row's rail lies on the edge of the SRAM grid's 2 um halo. The most
likely cause, not yet checked on the grid database: once that grid had
straps of its own, the core grid's M2-to-M5 vias inside the halo were no
longer drawn, and the row is fed only along its rails. The next attempt
is to draw the SRAM grid's straps over the macro alone (no halo), so that
the core grid keeps its vias on the rows around it, and to count those
vias before placement.

``slice_route_2`` stays the slice of record: its drop is the smaller miss,
and the top's views come from it. The change stays out of the
repository. The scan input buffers and the setup gain come from the flow
as it stands and reach the slice at its next run.
