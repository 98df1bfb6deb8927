package vgu_tb_pkg;
  import vgu_model_pkg::*;

  typedef enum int {
    PATTERN_IDENTITY,                  // destination order, conflict-free
    PATTERN_REVERSE,
    PATTERN_RANDOM,                    // anywhere below N
    PATTERN_WIDE,                      // a quarter of them at or above N
    PATTERN_OUT,                       // every index at or above N
    PATTERN_ONE_BANK,                  // all lanes on one bank, different words
    PATTERN_PAIRS,                     // lanes 2m and 2m+1 on the same word
    PATTERN_SAME,                      // all lanes on the same word
    PATTERN_EDGES,                     // 0, N-1, N, 65535 and neighbours
    PATTERN_HOT_BANK,                  // every index on bank hot_bank of its half
    PATTERN_COUNT
  } pattern_e;

  typedef enum int {PORT_WRITE, PORT_INDEX, PORT_RESULT, PORT_SEQ} port_e;

  function automatic int size_of(int sew_code, int regs_code);
    return register_count(regs_code) * register_elements(sew_code);
  endfunction

  // Streams that the lanes and the sequencer still have to offer, and the rates at which they offer them.
  class vgu_stimulus;

    longint unsigned random_state;

    bit [63:0] write_queue[LANES][$];
    bit [15:0] index_queue[LANES][$];
    bit [15:0] index_deferred[LANES][$];
    bit [63:0] seq_queue[$];

    int     write_percent[LANES];
    int     index_percent[LANES];
    int     ready_percent[LANES];
    int     seq_percent;
    int     write_every;               // writes offered only on edges that are multiples of this
    bit     write_gated;               // writes offered only on the edges in write_open
    bit     write_open[longint];
    longint write_hold_until[LANES];
    longint index_hold_until[LANES];
    longint ready_hold_until[LANES];
    int     write_pause_left[LANES];   // writes left at which the lane pauses, -1 for none
    longint write_pause_until[LANES];
    bit     ready_on_valid[LANES];     // ready raised only after valid is seen
    longint seq_hold_until;
    bit     freeze;                    // every valid and ready low

    int plan_sew_code;
    int plan_regs_code;
    int hot_bank;
    int next_tag;
    bit defer_indices;
    int index_start[LANES];            // queue position of the last planned gather's first index

    function new(int unsigned seed);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
      void'(random32());
      set_rates(100, 100, 100, 100);
      clear();
    endfunction

    // RANDOM NUMBERS

    function int unsigned random32();
      random_state ^= random_state >> 12;
      random_state ^= random_state << 25;
      random_state ^= random_state >> 27;
      return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function bit [63:0] random64();
      return {random32(), random32()};
    endfunction

    function int pick(int low, int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return percent >= 100 || int'(random32() % 100) < percent;
    endfunction

    // STREAMS

    function void clear();
      for (int lane = 0; lane < LANES; lane++) begin
        write_queue[lane].delete();
        index_queue[lane].delete();
        index_deferred[lane].delete();
      end
      seq_queue.delete();
      plan_sew_code = 0;
      plan_regs_code = 0;
      defer_indices = 1'b0;
    endfunction

    function bit empty();
      for (int lane = 0; lane < LANES; lane++)
        if (write_queue[lane].size() > 0 || index_queue[lane].size() > 0 || index_deferred[lane].size() > 0) return 0;
      return seq_queue.size() == 0;
    endfunction

    function int writes_left();
      int most = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (write_queue[lane].size() > most) most = write_queue[lane].size();
      return most;
    endfunction

    function void release_indices();
      for (int lane = 0; lane < LANES; lane++)
        while (index_deferred[lane].size() > 0) index_queue[lane].push_back(index_deferred[lane].pop_front());
    endfunction

    // RATES

    function void set_rates(int write, int index, int ready, int seq);
      for (int lane = 0; lane < LANES; lane++) begin
        write_percent[lane] = write;
        index_percent[lane] = index;
        ready_percent[lane] = ready;
        write_hold_until[lane] = 0;
        index_hold_until[lane] = 0;
        ready_hold_until[lane] = 0;
        write_pause_left[lane] = -1;
        write_pause_until[lane] = 0;
        ready_on_valid[lane] = 1'b0;
      end
      seq_percent = seq;
      seq_hold_until = 0;
      write_every = 1;
      write_gated = 1'b0;
      write_open.delete();
    endfunction

    function void random_rates(int low);
      for (int lane = 0; lane < LANES; lane++) begin
        write_percent[lane] = pick(low, 100);
        index_percent[lane] = pick(low, 100);
        ready_percent[lane] = pick(low, 100);
      end
      seq_percent = pick(low, 100);
    endfunction

    // INDEX PATTERNS

    function bit [15:0] out_of_range(int size);
      case (pick(0, 3))
        0: return 16'(size);
        1: return 16'hFFFF;
        2: return 16'(size + pick(0, 3));
        default: return 16'(pick(size, 65535));
      endcase
    endfunction

    // Row q of a half lands at word q, the element of lane l in bank (q + l) mod 8 of that half.
    function bit [15:0] pattern_index(int pattern, int lane, int step, int elements, int size, int rows);
      int slice = elements / LANES;
      int destination = lane_element(lane, step, elements);
      case (pattern)
        PATTERN_IDENTITY: return 16'(destination);
        PATTERN_REVERSE:  return 16'(size - 1 - destination);
        PATTERN_RANDOM:   return 16'(pick(0, size - 1));
        PATTERN_WIDE:     return chance(25) ? out_of_range(size) : 16'(pick(0, size - 1));
        PATTERN_OUT:      return out_of_range(size);
        PATTERN_ONE_BANK: begin
          int half_rows = rows < 4 * slice ? rows : 4 * slice;
          int bank = step % 8;
          int source = (lane + step) % 8;
          int row = ((bank - source + 8) % 8 + 8 * ((step / 8) % (half_rows >= 8 ? half_rows / 8 : 1))) % half_rows;
          return 16'((row / slice) * elements + source * slice + row % slice);
        end
        PATTERN_HOT_BANK: begin
          int half_rows = rows < 4 * slice ? rows : 4 * slice;
          int source = step % 8;
          int row = ((hot_bank - source + 8) % 8 + 8 * ((step / 8) % (half_rows >= 8 ? half_rows / 8 : 1))) % half_rows;
          return 16'((row / slice) * elements + source * slice + row % slice);
        end
        PATTERN_PAIRS:    return 16'(lane_element(lane & ~1, step, elements));
        PATTERN_SAME:     return 16'((step * 97 + 13) % size);
        PATTERN_EDGES: begin
          case (pick(0, 7))
            0: return 16'd0;
            1: return 16'(size - 1);
            2: return 16'(size);
            3: return 16'hFFFF;
            4: return 16'(size + 1);
            5: return 16'(size - 2);
            6: return 16'hFFFE;
            default: return 16'(pick(0, size - 1));
          endcase
        end
        default: return 16'(destination);
      endcase
    endfunction

    // PACKETS

    function void plan_config(int sew_code, int regs_code, bit [63:0] noise = '0);
      bit [63:0] packet = {4'd1, 60'd0} | (noise & 64'h0FFF_FFFF_FFFF_FFCC);
      packet[1:0] = 2'(sew_code);
      packet[5:4] = 2'(regs_code);
      seq_queue.push_back(packet);
      plan_sew_code = sew_code;
      plan_regs_code = regs_code;
    endfunction

    // A GATHER packet, and for an accepted count its source and the indices of every lane.
    function void plan_gather(int count, int pattern, bit [63:0] noise = '0);
      int elements = register_elements(plan_sew_code);
      int size = register_count(plan_regs_code) * elements;
      int rows = size / LANES;
      bit [63:0] packet = {4'd2, 60'd0} | (noise & 64'h0FFF_FFFF_FF00_F000);
      packet[11:0] = 12'(count);
      packet[23:16] = 8'(next_tag);
      next_tag = (next_tag + 1) % 256;
      seq_queue.push_back(packet);
      if (count < 1 || count > size) return;

      for (int lane = 0; lane < LANES; lane++)
        for (int row = 0; row < rows; row++)
          write_queue[lane].push_back(random64());

      for (int lane = 0; lane < LANES; lane++) begin
        int share = lane_share(count, elements, lane);
        index_start[lane] = defer_indices ? index_deferred[lane].size() : index_queue[lane].size();
        for (int step = 0; step < share; step++) begin
          bit [15:0] value = pattern_index(pattern, lane, step, elements, size, rows);
          if (defer_indices) index_deferred[lane].push_back(value);
          else index_queue[lane].push_back(value);
        end
      end
    endfunction

    // Replaces one index of the gather planned last. Call it before any time passes.
    function void set_index(int lane, int step, bit [15:0] value);
      if (defer_indices) index_deferred[lane][index_start[lane] + step] = value;
      else index_queue[lane][index_start[lane] + step] = value;
    endfunction

    function void plan_unknown(int kind);
      seq_queue.push_back({4'(kind), 36'(random32()), 8'(next_tag), 16'(random32())});
      next_tag = (next_tag + 1) % 256;
    endfunction

    function void random_gather(int reject_percent);
      int sew_code = plan_sew_code;
      int regs_code = plan_regs_code;
      int size;
      if (chance(60)) begin
        sew_code = pick(0, 3);
        regs_code = pick(0, 3);
        plan_config(sew_code, regs_code, chance(30) ? random64() : '0);
      end
      size = size_of(sew_code, regs_code);
      if (chance(reject_percent)) begin
        case (pick(0, 3))
          0: plan_unknown(pick(3, 15));
          1: plan_unknown(0);
          2: plan_gather(0, PATTERN_RANDOM);
          default: plan_gather(pick(size + 1, 4095), PATTERN_RANDOM);
        endcase
        return;
      end
      plan_gather(chance(30) ? size : pick(1, size), pick(0, PATTERN_COUNT - 1), chance(30) ? random64() : '0);
    endfunction

    // DRIVE
    // Decides what each port offers at the next edge. An offer is kept until it is taken.

    function void drive(longint next_edge,
                        logic [7:0] write_offered, logic [7:0] write_taken,
                        logic [7:0] index_offered, logic [7:0] index_taken,
                        logic [7:0] result_offered, logic [7:0] result_taken,
                        logic seq_offered, logic seq_taken,
                        output logic [7:0] write_valid, output logic [511:0] write_data,
                        output logic [7:0] index_valid, output logic [127:0] index,
                        output logic [7:0] result_ready,
                        output logic seq_valid, output logic [63:0] seq_data);
      write_data = '0;
      index = '0;
      seq_data = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        bit paused;
        paused = write_queue[lane].size() == write_pause_left[lane] && next_edge < write_pause_until[lane];
        write_valid[lane] = 1'b0;
        if (!freeze && write_queue[lane].size() > 0 &&
            ((write_offered[lane] && !write_taken[lane]) ||
             (!paused && next_edge >= write_hold_until[lane] && next_edge % write_every == 0 &&
              (!write_gated || write_open.exists(next_edge)) && chance(write_percent[lane])))) begin
          write_valid[lane] = 1'b1;
          write_data[64*lane +: 64] = write_queue[lane][0];
        end

        index_valid[lane] = 1'b0;
        if (!freeze && index_queue[lane].size() > 0 &&
            ((index_offered[lane] && !index_taken[lane]) ||
             (next_edge >= index_hold_until[lane] && chance(index_percent[lane])))) begin
          index_valid[lane] = 1'b1;
          index[16*lane +: 16] = index_queue[lane][0];
        end

        if (ready_on_valid[lane]) result_ready[lane] = !freeze && result_offered[lane] && !result_taken[lane];
        else result_ready[lane] = !freeze && next_edge >= ready_hold_until[lane] && chance(ready_percent[lane]);
      end

      seq_valid = 1'b0;
      if (!freeze && seq_queue.size() > 0 &&
          ((seq_offered && !seq_taken) || (next_edge >= seq_hold_until && chance(seq_percent)))) begin
        seq_valid = 1'b1;
        seq_data = seq_queue[0];
      end
    endfunction

  endclass

endpackage
