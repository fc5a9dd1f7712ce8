// Realgar-RCC reference model
package rcc_model_pkg;
  import rcc_pkg::*;

  typedef logic [PSN_W-1:0] psn_t;

  typedef struct packed {
    logic [PSN_W-1:0] base;
    logic [WINDOW-1:0] bitmap;
    logic [6:0] high;
    logic [6:0] posted;
  } line_t;

  typedef struct {
    int kind;
    int qpn;
    psn_t psn;
    int offset;
    int count;
    int path;
  } request_t;

  typedef struct {
    int qpn;
    psn_t psn;
    int count;
    int path;
    longint cycle;
  } hole_t;

  // PSN arithmetic
  function automatic int psn_diff(psn_t a, psn_t b);
    logic [PSN_W-1:0] d;
    d = a - b;
    return int'($signed(d));
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic [LINE_W-1:0] line_word(line_t line);
    logic [LINE_W-1:0] word;
    word = '0;
    word[LINE_USED_W-1:0] = line;
    return word;
  endfunction

  function automatic line_t word_line(logic [LINE_W-1:0] word);
    return line_t'(word[LINE_USED_W-1:0]);
  endfunction

  function automatic line_t open_line(psn_t psn);
    line_t line;
    line = '0;
    line.base = psn;
    return line;
  endfunction

  function automatic int slice_of(int qpn);
    logic [9:0] index;
    index = qpn_index(16'(qpn));
    return int'(index[1:0]);
  endfunction

  function automatic int set_of(int qpn);
    logic [9:0] index;
    index = qpn_index(16'(qpn));
    return int'(index[9:2]);
  endfunction

  function automatic int qpn_at(int slice, int set, int tag);
    return int'(qpn_from_index(10'({set[7:0], slice[1:0]}), tag[5:0]));
  endfunction

  // Convert a SACK range to the slice request offset and count
  function automatic void sack_range(psn_t ack, psn_t first, int count, output int offset, output int length);
    int to_end;
    int to_first;
    to_end = psn_diff(first + psn_t'(count), ack);
    to_first = psn_diff(first, ack);
    offset = 0;
    length = 0;
    if (count == 0 || to_end <= 0) begin
      return;
    end
    if (to_first < 0) begin
      length = min_int(to_end, 255);
    end else if (to_first > 255) begin
      length = 0;
    end else begin
      offset = to_first;
      length = count;
      if (offset + length > 255) begin
        length = 255 - offset;
      end
    end
  endfunction

  function automatic request_t sack_request(logic [SACK_W-1:0] record);
    request_t request;
    int offset;
    int length;
    request.kind = int'(REQ_KIND_SACK);
    request.qpn = int'(record[85:70]);
    request.path = int'(record[69:64]);
    request.psn = record[63:40];
    sack_range(record[63:40], record[39:16], int'(record[15:8]), offset, length);
    request.offset = offset;
    request.count = length;
    return request;
  endfunction

  function automatic request_t notice_request(logic [NOTICE_W-1:0] record);
    request_t request;
    request.kind = int'(record[47:46]) + 1;
    request.qpn = int'(record[45:30]);
    request.psn = record[29:6];
    request.path = int'(record[5:0]);
    request.offset = 0;
    request.count = 0;
    return request;
  endfunction

  // Test whether a PSN is received after a SACK
  function automatic bit sack_has(line_t line, psn_t ack, int offset, int count, psn_t psn);
    int from_base;
    int from_range;
    if (psn_diff(psn, ack) < 0) begin
      return 1'b1;
    end
    from_base = psn_diff(psn, line.base);
    if (from_base >= 0 && from_base < WINDOW && line.bitmap[from_base]) begin
      return 1'b1;
    end
    from_range = psn_diff(psn, ack + psn_t'(offset));
    return from_range >= 0 && from_range < count;
  endfunction

  // Apply one update to a line, without the hole rule
  function automatic line_t apply_request(line_t line, request_t request);
    line_t next;
    psn_t base;
    int shift;
    int high;
    next = line;
    case (request.kind)
      int'(REQ_KIND_SACK): begin
        base = line.base;
        if (psn_diff(request.psn, base) > 0) begin
          base = request.psn;
        end
        while (sack_has(line, request.psn, request.offset, request.count, base)) begin
          base = base + 1;
        end
        next.base = base;
        for (int i = 0; i < WINDOW; i++) begin
          next.bitmap[i] = sack_has(line, request.psn, request.offset, request.count, base + psn_t'(i));
        end
        shift = min_int(psn_diff(base, line.base), 127);
        next.high = 7'(max_int(int'(line.high) - shift, 0));
        next.posted = 7'(max_int(int'(line.posted) - shift, 0));
      end
      int'(REQ_KIND_SEND): begin
        if (psn_diff(request.psn, line.base) >= 0) begin
          high = min_int(psn_diff(request.psn, line.base) + 1, 127);
          next.high = 7'(max_int(int'(line.high), high));
        end
      end
      int'(REQ_KIND_OPEN): begin
        next = open_line(request.psn);
      end
      default: begin
      end
    endcase
    return next;
  endfunction

  // Find the first missing run at or above a start offset and below the highest received PSN
  function automatic bit find_hole(line_t line, int start, output int first, output int count);
    int top;
    int stop;
    top = -1;
    first = 0;
    count = 0;
    for (int i = 0; i < WINDOW; i++) begin
      if (line.bitmap[i]) begin
        top = i;
      end
    end
    if (start < 0) begin
      start = 0;
    end
    for (int i = start; i < top; i++) begin
      if (!line.bitmap[i]) begin
        first = i;
        stop = i;
        while (!line.bitmap[stop]) begin
          stop++;
        end
        count = stop - i;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Per-QP state: current line, every line state since the epoch, and what has been seen
  class rcc_qp;
    int qpn;
    int epoch;
    line_t line;
    line_t versions[$];
    int version_path[$];
    int hole_version;
    int writeback_version;
    psn_t posted_seen;
    psn_t high_steps[$];
    int high_step;
    hole_t expected[$];
    bit exact;
    psn_t send_next;
    psn_t base_floor;
    int holes_seen;
    bit high_exact;
    psn_t hole_ends[$];
    psn_t posted_start;
    line_t written[$];

    function new(int qpn_value);
      qpn = qpn_value;
      exact = 1'b1;
      holes_seen = 0;
    endfunction

    function void restart(line_t start, int epoch_value);
      epoch = epoch_value;
      line = start;
      versions.delete();
      version_path.delete();
      versions.push_back(start);
      version_path.push_back(-1);
      hole_version = 0;
      writeback_version = 0;
      posted_seen = start.base + psn_t'(start.posted);
      posted_start = posted_seen;
      hole_ends.delete();
      high_steps.delete();
      high_steps.push_back(start.base + psn_t'(start.high));
      high_step = 0;
      expected.delete();
      exact = 1'b1;
      base_floor = start.base;
      high_exact = 1'b1;
      if (psn_diff(send_next, start.base + psn_t'(start.high)) < 0) begin
        send_next = start.base + psn_t'(start.high);
      end
    endfunction
  endclass

  class rcc_model;
    rcc_qp qps[int];
    logic [LINE_W-1:0] memory[logic [35:0]];
    int epoch;
    longint cycle;
    bit exact_holes;
    bit post_enable[SLICES];
    int errors;
    int error_limit;

    // top registers
    bit sweep_enable;
    logic [15:0] sweep_interval;
    logic [39:0] ctx_base;

    // counts since the last core reset
    int holes_slice[SLICES];
    int updates_slice[SLICES];
    int writebacks;
    int reads;
    int hole_latency_max;
    int expected_open;
    int writeback_checked;

    function new();
      epoch = 0;
      cycle = 0;
      errors = 0;
      error_limit = 20;
      exact_holes = 1'b1;
      hole_latency_max = 0;
      expected_open = 0;
      writeback_checked = 0;
      reset_registers();
    endfunction

    function void error(string text);
      errors++;
      if (errors <= error_limit) begin
        $display("ERROR cycle %0d: %s", cycle, text);
      end
    endfunction

    function void reset_registers();
      sweep_enable = 1'b1;
      sweep_interval = 16'd64;
      ctx_base = '0;
      for (int s = 0; s < SLICES; s++) begin
        post_enable[s] = 1'b1;
        holes_slice[s] = 0;
        updates_slice[s] = 0;
      end
      writebacks = 0;
      reads = 0;
    endfunction

    // Record a core reset: every cached line and queued hole is lost
    function void core_reset();
      epoch++;
      reset_registers();
      foreach (qps[q]) begin
        qps[q].expected.delete();
      end
      expected_open = 0;
    endfunction

    function logic [35:0] line_address(int qpn);
      logic [39:0] address;
      address = ctx_base + 40'(qpn) * 40'd16;
      return address[39:4];
    endfunction

    function logic [LINE_W-1:0] memory_read(logic [35:0] address);
      if (memory.exists(address)) begin
        return memory[address];
      end
      return '0;
    endfunction

    // Return the QP state, taking it from context memory after a core reset
    function rcc_qp qp(int qpn);
      rcc_qp state;
      if (!qps.exists(qpn)) begin
        state = new(qpn);
        state.send_next = '0;
        state.restart(word_line(memory_read(line_address(qpn))), epoch);
        qps[qpn] = state;
      end
      state = qps[qpn];
      if (state.epoch != epoch) begin
        state.restart(word_line(memory_read(line_address(qpn))), epoch);
      end
      return state;
    endfunction

    // Line that the next update of a QP will see, without starting an epoch
    function line_t peek(int qpn);
      if (qps.exists(qpn) && qps[qpn].epoch == epoch) begin
        return qps[qpn].line;
      end
      return word_line(memory_read(line_address(qpn)));
    endfunction

    // Lowest base that the QP can hold in this epoch
    function psn_t floor_of(int qpn);
      if (qps.exists(qpn) && qps[qpn].epoch == epoch) begin
        return qps[qpn].base_floor;
      end
      return word_line(memory_read(line_address(qpn))).base;
    endfunction

    // Apply an update at its acceptance and predict its hole
    function void update(request_t request);
      rcc_qp state;
      line_t next;
      int first;
      int count;
      int slice;
      hole_t hole;
      state = qp(request.qpn);
      slice = slice_of(request.qpn);
      updates_slice[slice]++;
      next = apply_request(state.line, request);
      // A send far above the lowest base may saturate in either port order
      if (request.kind == int'(REQ_KIND_SEND) && psn_diff(request.psn, state.base_floor) >= 126) begin
        state.high_exact = 1'b0;
      end
      if (request.kind == int'(REQ_KIND_SEND) && psn_diff(request.psn + 1, state.high_steps[$]) > 0) begin
        state.high_steps.push_back(request.psn + 1);
      end
      if (request.kind == int'(REQ_KIND_OPEN)) begin
        state.high_steps.push_back(request.psn);
        state.posted_seen = request.psn;
        state.base_floor = request.psn;
        state.high_exact = 1'b1;
      end
      if (post_enable[slice] && find_hole(next, int'(next.posted), first, count)) begin
        next.posted = 7'(first + count);
        hole.qpn = request.qpn;
        hole.psn = next.base + psn_t'(first);
        hole.count = count;
        hole.path = request.path;
        hole.cycle = cycle;
        // A notice that posts makes the order between the two ports matter
        if (request.kind != int'(REQ_KIND_SACK) && state.exact) begin
          state.exact = 1'b0;
          expected_open -= state.expected.size();
          state.expected.delete();
        end
        if (exact_holes && state.exact) begin
          state.expected.push_back(hole);
          expected_open++;
        end
      end
      state.line = next;
      state.versions.push_back(next);
      state.version_path.push_back(request.path);
    endfunction

    // Check a retransmit request against the line states of its QP
    function void check_hole(int qpn, psn_t psn, int count, int path);
      rcc_qp state;
      int first;
      int length;
      int start;
      int found;
      bit path_ok;
      hole_t head;
      state = qp(qpn);
      holes_slice[slice_of(qpn)]++;
      state.holes_seen++;
      found = -1;
      for (int v = state.hole_version; v < state.versions.size(); v++) begin
        start = psn_diff(state.posted_seen, state.versions[v].base);
        if (find_hole(state.versions[v], start, first, length)) begin
          if (state.versions[v].base + psn_t'(first) == psn && length == count) begin
            found = v;
            break;
          end
        end
      end
      if (found < 0) begin
        error($sformatf("hole qpn %0d psn %0d count %0d path %0d matches no line state (base %0d, requested up to %0d)",
                        qpn, psn, count, path, state.line.base, state.posted_seen));
        return;
      end
      path_ok = (path == 0);
      for (int v = found; v < state.versions.size(); v++) begin
        if (state.version_path[v] == path) begin
          path_ok = 1'b1;
        end
      end
      if (!path_ok) begin
        error($sformatf("hole qpn %0d psn %0d count %0d has path %0d of no update", qpn, psn, count, path));
      end
      state.hole_version = found;
      state.posted_seen = psn + psn_t'(count);
      state.hole_ends.push_back(state.posted_seen);
      if (exact_holes && state.exact) begin
        if (state.expected.size() == 0) begin
          error($sformatf("hole qpn %0d psn %0d count %0d path %0d not expected", qpn, psn, count, path));
          return;
        end
        head = state.expected.pop_front();
        expected_open--;
        if (head.psn != psn || head.count != count || head.path != path) begin
          error($sformatf("hole qpn %0d: expected psn %0d count %0d path %0d, seen psn %0d count %0d path %0d",
                          qpn, head.psn, head.count, head.path, psn, count, path));
          return;
        end
        hole_latency_max = max_int(hole_latency_max, int'(cycle - head.cycle) - 1);
      end
    endfunction

    // Check a line written to context memory against the line states of its QP
    function void check_writeback(int qpn, logic [LINE_W-1:0] word);
      rcc_qp state;
      line_t seen;
      int found;
      int high_found;
      psn_t high_mark;
      int high;
      // A write from before a core reset is checked against the states of its own epoch
      state = qps.exists(qpn) ? qps[qpn] : qp(qpn);
      seen = word_line(word);
      writeback_checked++;
      if ((word >> LINE_USED_W) != '0) begin
        error($sformatf("write-back qpn %0d has unused bits set: %h", qpn, word));
      end
      found = -1;
      for (int v = state.writeback_version; v < state.versions.size(); v++) begin
        if (state.versions[v].base == seen.base && state.versions[v].bitmap == seen.bitmap
            && (!(exact_holes && state.exact) || state.versions[v].posted == seen.posted)) begin
          found = v;
          break;
        end
      end
      if (found < 0) begin
        error($sformatf("write-back qpn %0d base %0d bitmap %h posted %0d matches no line state from version %0d (now base %0d bitmap %h posted %0d)",
                        qpn, seen.base, seen.bitmap, seen.posted, state.writeback_version,
                        state.line.base, state.line.bitmap, state.line.posted));
        return;
      end
      state.writeback_version = found;
      if (!(exact_holes && state.exact) && state.epoch == epoch) begin
        state.written.push_back(seen);
      end
      if (!state.high_exact) begin
        return;
      end
      high_found = -1;
      for (int k = state.high_step; k < state.high_steps.size(); k++) begin
        high_mark = state.high_steps[k];
        high = min_int(max_int(psn_diff(high_mark, seen.base), 0), 127);
        if (high == int'(seen.high)) begin
          high_found = k;
          break;
        end
      end
      if (high_found < 0) begin
        error($sformatf("write-back qpn %0d base %0d has high-water offset %0d of no send (last send %0d)",
                        qpn, seen.base, seen.high, state.high_steps[$]));
        return;
      end
      state.high_step = high_found;
    endfunction

    // Report whether a QP still has a missing run that was never requested
    function bit pending_hole(int qpn);
      rcc_qp state;
      int first;
      int count;
      state = qp(qpn);
      return find_hole(state.line, psn_diff(state.posted_seen, state.line.base), first, count);
    endfunction

    // List predicted holes that have not appeared
    function void report_expected(int limit);
      rcc_qp state;
      hole_t hole;
      int shown;
      shown = 0;
      foreach (qps[q]) begin
        state = qps[q];
        for (int i = 0; i < state.expected.size(); i++) begin
          hole = state.expected[i];
          if (shown < limit) begin
            $display("  expected hole qpn %0d psn %0d count %0d path %0d from the update at cycle %0d (line base %0d bitmap %h posted %0d, requested up to %0d)",
                     q, hole.psn, hole.count, hole.path, hole.cycle, state.line.base, state.line.bitmap, state.line.posted, state.posted_seen);
          end
          shown++;
        end
      end
    endfunction

    // Check the posted end of lines written back in runs without exact hole order
    function void check_written();
      rcc_qp state;
      line_t line;
      psn_t mark;
      bit ok;
      foreach (qps[q]) begin
        state = qps[q];
        if (state.epoch != epoch) begin
          continue;
        end
        for (int i = 0; i < state.written.size(); i++) begin
          line = state.written[i];
          mark = line.base + psn_t'(line.posted);
          ok = mark == line.base || mark == state.posted_start;
          for (int k = 0; k < state.hole_ends.size(); k++) begin
            ok |= mark == state.hole_ends[k];
          end
          if (!ok) begin
            error($sformatf("write-back qpn %0d base %0d posted %0d: PSN %0d ends no requested hole", q, line.base, line.posted, mark));
          end
        end
      end
    endfunction

    // Top register read value and the bits that are known
    function void top_register(logic [11:0] address, output logic [31:0] value, output logic [31:0] known);
      value = '0;
      known = '1;
      case (address)
        TOP_REG_INFO: value = {8'd0, 8'(WINDOW), 4'd0, 4'(SLICES), 8'd1};
        TOP_REG_CONTROL: value = {31'd0, sweep_enable};
        TOP_REG_SWEEP_INTERVAL: value = {16'd0, sweep_interval};
        TOP_REG_CTX_BASE_LO: value = {ctx_base[31:4], 4'd0};
        TOP_REG_CTX_BASE_HI: value = {24'd0, ctx_base[39:32]};
        TOP_REG_STATUS, TOP_REG_FILL_COUNT, TOP_REG_VICTIM_HIT_COUNT, TOP_REG_WRITEBACK_COUNT: known = '0;
        default: value = '0;
      endcase
    endfunction

    function void top_write(logic [11:0] address, logic [31:0] data);
      case (address)
        TOP_REG_CONTROL: sweep_enable = data[0];
        TOP_REG_SWEEP_INTERVAL: sweep_interval = data[15:0];
        TOP_REG_CTX_BASE_LO: ctx_base[31:4] = data[31:4];
        TOP_REG_CTX_BASE_HI: ctx_base[39:32] = data[7:0];
        default: begin
        end
      endcase
    endfunction

    function void slice_register(int slice, logic [11:0] address, output logic [31:0] value, output logic [31:0] known);
      value = '0;
      known = '1;
      case (address)
        SLICE_REG_INFO: value = {8'd0, 8'(MISSQ_DEPTH), 4'd0, 4'(MSHRS), 8'(WINDOW)};
        SLICE_REG_CONTROL: value = {31'd0, post_enable[slice]};
        SLICE_REG_STATUS, SLICE_REG_HIT_COUNT, SLICE_REG_MISS_COUNT, SLICE_REG_HOLE_COUNT, SLICE_REG_EVICT_COUNT: known = '0;
        default: value = '0;
      endcase
    endfunction

    function void slice_write(int slice, logic [11:0] address, logic [31:0] data);
      if (address == SLICE_REG_CONTROL) begin
        post_enable[slice] = data[0];
      end
    endfunction

    // Predict a configuration response, applying a write
    function void configure(bit write, int target, logic [11:0] address, logic [31:0] data,
                            output logic [31:0] value, output logic [31:0] known);
      value = '0;
      known = '1;
      if (target == int'(CFG_TARGET_TOP)) begin
        if (write) begin
          top_write(address, data);
        end else begin
          top_register(address, value, known);
        end
      end else if (target < SLICES) begin
        if (write) begin
          slice_write(target, address, data);
        end else begin
          slice_register(target, address, value, known);
        end
      end
    endfunction
  endclass

  // Known cases of the line semantics, worked by hand
  function automatic int self_test();
    line_t line;
    line_t next;
    request_t request;
    int failures;
    int first;
    int count;
    int offset;
    int length;
    failures = 0;

    // check the SACK range conversion
    sack_range(24'd100, 24'd105, 3, offset, length);
    if (offset != 5 || length != 3) failures++;
    sack_range(24'd100, 24'd98, 5, offset, length);
    if (offset != 0 || length != 3) failures++;
    sack_range(24'd100, 24'd90, 5, offset, length);
    if (offset != 0 || length != 0) failures++;
    sack_range(24'd100, 24'd400, 5, offset, length);
    if (offset != 0 || length != 0) failures++;
    sack_range(24'd100, 24'd350, 9, offset, length);
    if (offset != 250 || length != 5) failures++;
    sack_range(24'hFFFFFE, 24'd1, 2, offset, length);
    if (offset != 3 || length != 2) failures++;

    // post a gap below a range
    line = open_line(24'd100);
    request = '{kind: int'(REQ_KIND_SACK), qpn: 5, psn: 24'd100, offset: 3, count: 2, path: 7};
    next = apply_request(line, request);
    if (next.base != 24'd100 || next.bitmap[4:0] != 5'b11000) failures++;
    if (!find_hole(next, 0, first, count) || first != 0 || count != 3) failures++;

    // advance past a filled gap, shifting the bitmap
    next.posted = 7'd3;
    request = '{kind: int'(REQ_KIND_SACK), qpn: 5, psn: 24'd102, offset: 0, count: 0, path: 1};
    next = apply_request(next, request);
    if (next.base != 24'd102 || next.bitmap[2:0] != 3'b110 || next.posted != 7'd1) failures++;
    if (find_hole(next, int'(next.posted), first, count)) failures++;
    request = '{kind: int'(REQ_KIND_SACK), qpn: 5, psn: 24'd103, offset: 0, count: 0, path: 1};
    next = apply_request(next, request);
    if (next.base != 24'd105 || next.bitmap != '0 || next.posted != 7'd0) failures++;

    // drop PSNs beyond the window
    line = open_line(24'd0);
    request = '{kind: int'(REQ_KIND_SACK), qpn: 5, psn: 24'd0, offset: WINDOW - 1, count: 3, path: 1};
    next = apply_request(line, request);
    if (next.bitmap != {1'b1, {(WINDOW - 1){1'b0}}}) failures++;

    // raise and shift the high-water offset
    line = open_line(24'd10);
    request = '{kind: int'(REQ_KIND_SEND), qpn: 5, psn: 24'd14, offset: 0, count: 0, path: 1};
    next = apply_request(line, request);
    if (next.high != 7'd5) failures++;
    request = '{kind: int'(REQ_KIND_SEND), qpn: 5, psn: 24'd9, offset: 0, count: 0, path: 1};
    next = apply_request(next, request);
    if (next.high != 7'd5) failures++;
    request = '{kind: int'(REQ_KIND_SEND), qpn: 5, psn: 24'd400, offset: 0, count: 0, path: 1};
    if (apply_request(next, request).high != 7'd127) failures++;
    request = '{kind: int'(REQ_KIND_SACK), qpn: 5, psn: 24'd13, offset: 0, count: 0, path: 1};
    next = apply_request(next, request);
    if (next.high != 7'd2 || next.base != 24'd13) failures++;

    // leave the line alone on a retransmission, reset it on an open
    request = '{kind: int'(REQ_KIND_RETRANSMIT), qpn: 5, psn: 24'd13, offset: 0, count: 0, path: 1};
    if (apply_request(next, request) != next) failures++;
    request = '{kind: int'(REQ_KIND_OPEN), qpn: 5, psn: 24'd7, offset: 0, count: 0, path: 1};
    if (apply_request(next, request) != open_line(24'd7)) failures++;

    // find the second hole above the posted end
    line = open_line(24'd0);
    line.bitmap[3:0] = 4'b1010;
    line.bitmap[9:7] = 3'b100;
    if (!find_hole(line, 0, first, count) || first != 0 || count != 1) failures++;
    if (!find_hole(line, 2, first, count) || first != 2 || count != 1) failures++;
    if (!find_hole(line, 4, first, count) || first != 4 || count != 5) failures++;
    if (find_hole(line, 9, first, count)) failures++;

    // hash and its inverse
    if (slice_of(1) != 1 || slice_of(2) != 2 || set_of(4) != 1) failures++;
    if (qpn_at(slice_of(48879), set_of(48879), 48879 >> 10) != 48879) failures++;
    return failures;
  endfunction

endpackage
