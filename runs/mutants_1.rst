First mutant run of the top
===========================

``signoff run signoff/rcc_top.toml --only mutants -j 4`` ran on the RTL of
commit ``c150d20`` (before the top timing change) in 1,255 s. The first
attempt on the RTL before that commit could not start, because the RTL as
Yosys reads it failed ten of the eleven bench runs; commit ``c150d20`` records
the cause (a lost write through a variable part-select) and the fix.

.. code-block:: text

   FAIL  mutants      0 of 2 items passed, 1255 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
         fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

The item stands in ``signoff/pending``. The survivors, as the run printed
them, each need a better test:

.. code-block:: text

   survivor 1 (all): rtl/slice/rcc_slice.sv:939: u_slice3.s2_hold stuck at 0 as the condition of 'if (s2_hold) begin', in the logic of u_slice3.fetch_high_previous
   survivor 10 (all): rtl/slice/rcc_slice_distance.sv:23: u_slice3.u_merge.g_source[2].u_start.value[5] stuck at 0 (Yosys's $sub, pin Y, bit 5 of 9)
   survivor 11 (all): rtl/slice/rcc_slice_first.sv:33: u_slice3.u_post.g_variant[1].u_start.node_found[2075] stuck at 0 in 'low_found | node_found[k-1][2*i+1]', in the logic of u_slice3.u_post.g_variant[1].u_start.node_found
   survivor 13 (all): rtl/common/rcc_clock_gate.sv:10: u_slice2.u_state.g_row[233].u_gate.enable inverted at pin ENA of u_slice2.u_state.g_row[233].u_gate.u_icg
   survivor 14 (all): rtl/slice/rcc_slice_state.sv:53: u_slice2.u_state.g_row[163].row_write inverted
   survivor 16 (all): rtl/top/rcc_config.sv:150: u_slice2.u_config.cfg_resp_data[20] stuck at 0 in 'slice_resp_valid[i] ? slice_resp_data[i] : 32'd0', in the logic of u_config.slice_resp_merged (Yosys's $mux, pin B, bit 20 of 32)
   survivor 27 (all): rtl/top/rcc_sweep.sv:29: bit 0 of 'period - 16'd1' inverted in 'timer >= period - 16'd1', in the logic of u_sweep.expired (Yosys's $ge, pin B, bit 0 of 16)
   survivor 90 (control): rtl/top/rcc_victim_buffer.sv:340: u_victim_buffer.slot_returned[58] stuck at 1
   survivor 93 (control): rtl/slice/rcc_slice_config.sv:122: u_slice1.u_config.access_valid inverted as the condition of 'cfg_resp_data <= access_write ? 32'd0 : read_data;', in the logic of u_slice1.u_config.cfg_resp_data
   survivor 94 (control): rtl/slice/rcc_slice.sv:780: bit 1 of the value after 'visit_pointer <= visit_pointer + 2'd1;' stuck at 1, in the logic of u_slice3.visit_pointer (Yosys's $mux, pin Y, bit 1 of 2)
   survivor 95 (control): rtl/top/rcc_victim_buffer.sv:205: 'staging_lines != 2'd0' stuck at 1 in '(result_slot[6:1] == tail) & (staging_lines != 2'd0)', in the logic of u_victim_buffer.result_from_staging
   survivor 103 (control): rtl/slice/rcc_slice_miss.sv:234: 'append_tail == ENTRY_W'(entry)' stuck at 1, in the logic of u_slice0.u_miss.g_link[44].link_write
   survivor 105 (control): rtl/slice/rcc_slice.sv:623: 'way_busy[way]' stuck at 1 in '!way_busy[way]', in the logic of u_slice2.sweep_evict
   survivor 107 (control): rtl/slice/rcc_slice_miss.sv:264: 'open_chain && chain_onehot[chain]' inverted as the condition of 'if (open_chain && chain_onehot[chain]) begin', in the logic of u_slice3.u_miss.chain_head

Most survivors point at behaviour that the bench cannot see from the top's
pins: slice output data while its valid is low (93), the sweep's victim
choice (94, 105), a miss-queue link of entry 44 and a chain head (103, 107),
which the bench reaches only with long chains, the victim-buffer staging
search (95), a returned mark of one slot (90), one clock-gate enable of the
age rows (13, 14), and the sweep interval's exact period (27). None was
answered in this revision.
