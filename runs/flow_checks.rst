Flow stops on bad inputs
========================

The slice flow through global placement, which CI runs, stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
and an unconnected supply. Each stop was seen once on the real slice, with
a copy of the flow or a copy of its database changed in one place.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Where it stops
     - Message
   * - ``set_false_path -from [get_ports sack_req_vaild]`` added to a copy of the functional constraints
     - reading the constraints (``read_mode``), every stage
     - ``func.sdc: [WARNING STA-0366] port 'sack_req_vaild' not found.``
   * - the south output delays removed from a copy of the functional constraints
     - ``check_constraints`` in global placement
     - ``check_setup: Warning: There are 178 output ports missing set_output_delay.``
   * - the tag SRAM moved onto the miss queue in a copy of the macro database
     - ``check_macros`` in macro placement
     - ``Macro u_miss.u_macro comes within 2.0 um of u_tag.u_macro``, ``check_macros: 2 illegal macro placements``
   * - the tag SRAM's VDD pin disconnected in a copy of the placed database
     - ``check_supplies`` in global and detailed placement
     - ``Unconnected supply: u_tag.u_macro/VDD``, ``1 supply pins are unconnected``

A missing output delay on a port that is tied low (``scan_out``) and a
missing maximum input delay where a minimum one is set are not stops,
because OpenSTA reports neither as an unconstrained endpoint.
