package vgu_model_pkg;

  localparam int LANES = 8;
  localparam int MIN_LATENCY = 5;       // edges from an index to its earliest result
  localparam int REORDER_DEPTH = 6;     // indices of a lane between decode and its result register

  typedef enum int {
    PACKET_CONFIG,
    PACKET_GATHER,
    PACKET_REJECTED
  } packet_kind_e;

  // ELEMENT GEOMETRY

  function automatic int sew_bits(int code);
    return 8 << code;
  endfunction

  function automatic int register_count(int code);
    return 1 << code;
  endfunction

  function automatic int register_elements(int sew_code);
    return 2048 / sew_bits(sew_code);
  endfunction

  function automatic int lane_share(int count, int elements, int lane);
    int slice = elements / LANES;
    int rest = count % elements - lane * slice;
    if (rest < 0) rest = 0;
    if (rest > slice) rest = slice;
    return (count / elements) * slice + rest;
  endfunction

  // Destination element of a lane's index number `step`, which is also the source element of its row `step`.
  function automatic int lane_element(int lane, int step, int elements);
    int slice = elements / LANES;
    return (step / slice) * elements + lane * slice + step % slice;
  endfunction

  // Row q of a half is word q, and the element of lane l in it sits in bank (q + l) mod 8 of the half.
  // The rows of an eight-register source go four registers to a half.
  function automatic int source_row(int value, int elements);
    int slice = elements / LANES;
    return (value / elements) * slice + value % slice;
  endfunction

  function automatic int source_bank(int value, int elements);
    int slice = elements / LANES;
    return (source_row(value, elements) % (4 * slice) + (value % elements) / slice) % 8;
  endfunction

  class vgu_gather;
    int number;
    int tag;
    int sew_code;
    int regs_code;
    int count;
    int elements;                      // E
    int slice;                         // S
    int size;                          // N
    int rows;                          // R x S, elements written by each lane
    longint accepted_edge;
    int write_base;                    // first row in every lane's write stream
    int index_base[LANES];             // first index in each lane's index stream
    int share[LANES];

    // Rows of the half that holds source row `row`.
    function void half_rows(int row, output int first, output int last);
      int rows_in_half = regs_code == 3 ? rows / 2 : rows;
      first = row - row % rows_in_half;
      last = first + rows_in_half - 1;
    endfunction
  endclass

  typedef struct {
    int tag;
    int status;
    int gathers_before;
    longint accepted;
  } rejection_t;

  class vgu_model;

    int sew_code;
    int regs_code;
    vgu_gather gathers[$];
    rejection_t rejections[$];
    int next_report;                   // oldest gather whose completion is not reported
    int rows_needed;                   // rows of every accepted gather, per lane
    int indices_needed[LANES];

    bit [63:0] write_data[LANES][$];
    longint write_edge[LANES][$];
    bit [15:0] index_value[LANES][$];
    longint index_edge[LANES][$];
    longint result_edge[LANES][$];
    int result_gather[LANES];          // gather of each lane's next result
    longint report_edge[$];            // completion report of each gather, in acceptance order

    // order of service
    int index_bank[LANES][$];          // bank within the half, -1 out of range, -2 gather not accepted yet
    longint wait_start[LANES];         // edge from which the lane's next result is owed, -1 for none
    int wait_position[LANES];
    bit [LANES-1:0] wait_lanes[LANES]; // lanes with an index on the same bank since wait_start
    longint wait_deadline[LANES];
    int wait_competitors[LANES];
    int service_waits[LANES + 1];      // waits that ended within the bound, by lanes on the bank
    int service_tightest[LANES + 1];   // least spare edges of those waits

    int latency;                       // of the last result checked
    string error;

    function new();
      reset();
      clear_service_figures();
    endfunction

    // RESET

    function void reset();
      sew_code = 0;
      regs_code = 0;
      gathers.delete();
      rejections.delete();
      next_report = 0;
      rows_needed = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        indices_needed[lane] = 0;
        write_data[lane].delete();
        write_edge[lane].delete();
        index_value[lane].delete();
        index_edge[lane].delete();
        result_edge[lane].delete();
        result_gather[lane] = 0;
        index_bank[lane].delete();
        wait_start[lane] = -1;
      end
      report_edge.delete();
      latency = 0;
      error = "";
    endfunction

    function void clear_service_figures();
      for (int lanes = 0; lanes <= LANES; lanes++) begin
        service_waits[lanes] = 0;
        service_tightest[lanes] = 1 << 30;
      end
    endfunction

    // SEQUENCER PACKETS

    function packet_kind_e packet(bit [63:0] data, longint at);
      int tag = data[23:16];
      case (data[63:60])
        4'd1: begin
          sew_code = data[1:0];
          regs_code = data[5:4];
          return PACKET_CONFIG;
        end
        4'd2: begin
          vgu_gather g = new();
          g.sew_code = sew_code;
          g.regs_code = regs_code;
          g.elements = register_elements(sew_code);
          g.slice = g.elements / LANES;
          g.size = register_count(regs_code) * g.elements;
          g.rows = register_count(regs_code) * g.slice;
          g.count = data[11:0];
          if (g.count < 1 || g.count > g.size) begin
            rejections.push_back('{tag: tag, status: 2, gathers_before: gathers.size(), accepted: at});
            return PACKET_REJECTED;
          end
          g.number = gathers.size();
          g.tag = tag;
          g.accepted_edge = at;
          g.write_base = rows_needed;
          rows_needed += g.rows;
          for (int lane = 0; lane < LANES; lane++) begin
            g.share[lane] = lane_share(g.count, g.elements, lane);
            g.index_base[lane] = indices_needed[lane];
            indices_needed[lane] += g.share[lane];
            for (int position = g.index_base[lane]; position < indices_needed[lane] && position < index_value[lane].size(); position++)
              index_bank[lane][position] = bank_code(g, index_value[lane][position]);
          end
          gathers.push_back(g);
          return PACKET_GATHER;
        end
        default: begin
          rejections.push_back('{tag: tag, status: 1, gathers_before: gathers.size(), accepted: at});
          return PACKET_REJECTED;
        end
      endcase
    endfunction

    // LANE TRANSFERS

    function void write(int lane, bit [63:0] data, longint at);
      write_data[lane].push_back(data);
      write_edge[lane].push_back(at);
    endfunction

    function void index(int lane, bit [15:0] value, longint at);
      int number = gather_of(lane, index_value[lane].size());
      index_value[lane].push_back(value);
      index_edge[lane].push_back(at);
      index_bank[lane].push_back(number < 0 ? -2 : bank_code(gathers[number], value));
    endfunction

    function int bank_code(vgu_gather g, int value);
      return value >= g.size ? -1 : source_bank(value, g.elements);
    endfunction

    // Accepted gather of a lane's index, or -1 while its GATHER packet is still to come.
    function int gather_of(int lane, int position);
      for (int number = gathers.size() - 1; number >= 0; number--)
        if (position >= gathers[number].index_base[lane])
          return position < gathers[number].index_base[lane] + gathers[number].share[lane] ? number : -1;
      return -1;
    endfunction

    // Expected result of the lane's next index; returns 0 with `error` set on a mismatch.
    function bit result(int lane, bit [63:0] data, longint at);
      int position = result_edge[lane].size();
      vgu_gather g;
      int value;
      bit [63:0] expected;

      if (position >= index_value[lane].size()) begin
        error = $sformatf("lane %0d result %0d has no index (data %h)", lane, position, data);
        return 0;
      end
      while (result_gather[lane] < gathers.size() &&
             position >= gathers[result_gather[lane]].index_base[lane] + gathers[result_gather[lane]].share[lane])
        result_gather[lane]++;
      if (result_gather[lane] >= gathers.size()) begin
        error = $sformatf("lane %0d result %0d arrived before the GATHER of its index was accepted", lane, position);
        return 0;
      end
      g = gathers[result_gather[lane]];
      value = index_value[lane][position];
      latency = int'(at - index_edge[lane][position]);

      if (latency < MIN_LATENCY) begin
        error = $sformatf("lane %0d index %0d (value %0d) transferred at edge %0d has its result at edge %0d, latency %0d below %0d",
                          lane, position, value, index_edge[lane][position], at, latency, MIN_LATENCY);
        return 0;
      end
      if (at <= g.accepted_edge) begin
        error = $sformatf("lane %0d result %0d of gather tag %0d delivered before the gather was accepted", lane, position, g.tag);
        return 0;
      end

      if (value >= g.size) begin
        expected = '0;
      end else begin
        int row = (value / g.elements) * g.slice + value % g.slice;
        int source = (value % g.elements) / g.slice;
        int stream = g.write_base + row;
        for (int other = 0; other < LANES; other++) begin
          if (write_edge[other].size() <= stream || write_edge[other][stream] >= at) begin
            error = $sformatf("lane %0d result %0d (gather tag %0d, index %0d, row %0d) delivered at edge %0d before lane %0d wrote its element of that row",
                              lane, position, g.tag, value, row, at, other);
            return 0;
          end
        end
        expected = write_data[source][stream];
      end

      if (data !== expected) begin
        error = $sformatf("lane %0d result %0d (gather tag %0d, SEW %0d, R %0d, index %0d of N %0d): got %h, expected %h%s",
                          lane, position, g.tag, sew_bits(g.sew_code), register_count(g.regs_code), value, g.size, data, expected,
                          origin_text(data));
        return 0;
      end
      result_edge[lane].push_back(at);
      return 1;
    endfunction

    // Where a wrong result came from, for the failure message.
    function string origin_text(bit [63:0] data);
      if (data == '0) return " (zero)";
      for (int lane = 0; lane < LANES; lane++)
        foreach (write_data[lane][position])
          if (write_data[lane][position] == data)
            for (int number = gathers.size() - 1; number >= 0; number--)
              if (position >= gathers[number].write_base) begin
                int row = position - gathers[number].write_base;
                return $sformatf(" (written by lane %0d as row %0d of gather tag %0d, element %0d)", lane, row,
                                 gathers[number].tag,
                                 (row / gathers[number].slice) * gathers[number].elements + lane * gathers[number].slice
                                 + row % gathers[number].slice);
              end
      return " (never written since reset)";
    endfunction

    // REPORTS

    function bit report(bit [15:0] data, longint at);
      int tag = data[7:0];
      int status = data[15:8];

      if (status == 0) begin
        vgu_gather g;
        if (next_report >= gathers.size()) begin
          error = $sformatf("completion report (tag %0d) with no gather outstanding", tag);
          return 0;
        end
        g = gathers[next_report];
        if (rejections.size() > 0 && rejections[0].gathers_before <= g.number) begin
          error = $sformatf("completion of gather tag %0d reported before the rejection (tag %0d) of an earlier packet",
                            g.tag, rejections[0].tag);
          return 0;
        end
        if (tag != g.tag) begin
          error = $sformatf("completion report carries tag %0d, the oldest outstanding gather has tag %0d", tag, g.tag);
          return 0;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          int last = g.index_base[lane] + g.share[lane];
          int last_row = g.write_base + g.rows;
          if (g.share[lane] > 0 && (result_edge[lane].size() < last || result_edge[lane][last - 1] >= at)) begin
            error = $sformatf("gather tag %0d reported complete at edge %0d before lane %0d delivered its last result", g.tag, at, lane);
            return 0;
          end
          if (write_edge[lane].size() < last_row || write_edge[lane][last_row - 1] >= at) begin
            error = $sformatf("gather tag %0d reported complete at edge %0d before lane %0d wrote its whole source", g.tag, at, lane);
            return 0;
          end
        end
        next_report++;
        report_edge.push_back(at);
        return 1;
      end

      if (status == 1 || status == 2) begin
        if (rejections.size() == 0) begin
          error = $sformatf("rejection report (tag %0d, status %0d) with no packet rejected", tag, status);
          return 0;
        end
        if (rejections[0].tag != tag || rejections[0].status != status) begin
          error = $sformatf("rejection report tag %0d status %0d, expected tag %0d status %0d",
                            tag, status, rejections[0].tag, rejections[0].status);
          return 0;
        end
        void'(rejections.pop_front());
        return 1;
      end

      error = $sformatf("report with unknown status %0d (tag %0d)", status, tag);
      return 0;
    endfunction

    // ORDER OF SERVICE

    // Last edge by which source row `row` of the gather is known to be written, or -1 if the ports cannot tell yet.
    function longint row_written_by(vgu_gather g, int row);
      int stream = g.write_base + row;
      longint bound = -1;

      for (int lane = 0; lane < LANES; lane++)
        if (write_edge[lane].size() > stream + 2 && (bound < 0 || write_edge[lane][stream + 2] < bound))
          bound = write_edge[lane][stream + 2];

      // With every earlier gather reported, the fill starts by two edges after the GATHER or at the last
      // report, and then pops a row in every cycle in which each lane has one.
      if (next_report >= g.number) begin
        longint start = g.accepted_edge + 2;
        longint last = 0;
        if (g.number > 0 && report_edge[g.number - 1] > start) start = report_edge[g.number - 1];
        for (int lane = 0; lane < LANES; lane++) begin
          if (write_edge[lane].size() <= stream) return bound;
          if (write_edge[lane][stream] > last) last = write_edge[lane][stream];
        end
        start = start + 2 + row > last + 2 ? start + 2 + row : last + 2;
        if (bound < 0 || start < bound) bound = start;
      end
      return bound;
    endfunction

    // The interface's service bound on the lane's next result. `held` is a result presented and not taken
    // at this edge. Returns 0 with `error` set when the result is late.
    function bit service(int lane, bit held, longint at);
      int position = result_edge[lane].size() + int'(held);
      int owed = index_value[lane].size() - position;
      int number;
      int value;
      int bank;
      int row;
      int first;
      int last;
      int rows_left = 0;
      int competitors = 0;
      longint written;
      longint requested;

      // wait ended
      if (wait_start[lane] >= 0 && wait_position[lane] != position) begin
        int spare = int'(wait_deadline[lane] - at);
        if (wait_deadline[lane] > 0) begin
          service_waits[wait_competitors[lane]]++;
          if (spare < service_tightest[wait_competitors[lane]]) service_tightest[wait_competitors[lane]] = spare;
        end
        wait_start[lane] = -1;
      end
      if (held || !(owed == 1 || owed > REORDER_DEPTH)) begin
        wait_start[lane] = -1;
        return 1;
      end
      if (wait_start[lane] < 0) begin
        wait_start[lane] = at;
        wait_position[lane] = position;
        wait_lanes[lane] = '0;
        wait_deadline[lane] = 0;
      end

      number = gather_of(lane, position);
      if (number < 0) return 1;
      value = index_value[lane][position];
      bank = index_bank[lane][position];
      requested = wait_start[lane] + 1;
      if (gathers[number].accepted_edge + 4 > requested) requested = gathers[number].accepted_edge + 4;

      if (bank >= 0) begin
        vgu_gather g = gathers[number];
        row = source_row(value, g.elements);
        written = row_written_by(g, row);
        if (written < 0) return 1;
        if (written + 3 > requested) requested = written + 3;

        // rows of the same half still to come
        g.half_rows(row, first, last);
        for (int later = last; later > row; later--) begin
          longint by = row_written_by(g, later);
          if (by >= 0 && by <= requested) break;
          rows_left++;
        end

        // The ports do not show which half a gather was given, so the same bank of either half counts.
        for (int other = 0; other < LANES; other++)
          for (int ahead = result_edge[other].size(); ahead < index_bank[other].size(); ahead++)
            if (index_bank[other][ahead] == bank || index_bank[other][ahead] == -2) wait_lanes[lane][other] = 1'b1;
      end
      wait_lanes[lane][lane] = 1'b1;
      competitors = $countones(wait_lanes[lane]);
      wait_competitors[lane] = competitors;

      // k - 1 other grants and the row writes, then two edges to the result register and one to see it
      wait_deadline[lane] = requested + competitors + rows_left + 3;
      if (at >= wait_deadline[lane]) begin
        error = $sformatf("lane %0d index %0d (value %0d, gather tag %0d, bank %0d of its half) waited past the service bound: requested in every cycle after edge %0d, with %0d lanes on its bank and %0d rows left to write into its half, its result was due by edge %0d",
                          lane, position, value, gathers[number].tag, bank, requested, competitors, rows_left, wait_deadline[lane]);
        return 0;
      end
      return 1;
    endfunction

    // STATE QUERIES

    function int outstanding();
      return gathers.size() - next_report;
    endfunction

    function int rejections_waiting();
      return rejections.size();
    endfunction

    function int results_missing(int lane);
      return index_value[lane].size() - result_edge[lane].size();
    endfunction

    function bit idle();
      if (outstanding() != 0 || rejections.size() != 0) return 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (results_missing(lane) != 0) return 0;
        if (index_value[lane].size() != indices_needed[lane]) return 0;
        if (write_data[lane].size() != rows_needed) return 0;
      end
      return 1;
    endfunction

    function string state_text();
      string text = $sformatf("%0d gathers outstanding, %0d rejections unreported", outstanding(), rejections.size());
      for (int lane = 0; lane < LANES; lane++)
        text = {text, $sformatf("; lane %0d: %0d of %0d writes, %0d of %0d indices, %0d results",
                                lane, write_data[lane].size(), rows_needed, index_value[lane].size(),
                                indices_needed[lane], result_edge[lane].size())};
      return text;
    endfunction

  endclass

endpackage
