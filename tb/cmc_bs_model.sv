// Backing store model

`timescale 1ns/1ps

module cmc_bs_model (
  input                clk,
  input                port_in_reset,
  input                port_valid,
  output logic         req_ready,
  input                port_write,
  input        [22:0]  port_addr,
  input        [5:0]   port_tag,
  input        [575:0] port_data,
  output logic         rsp_valid,
  input                rsp_ready,
  output logic [5:0]   rsp_tag,
  output logic [575:0] rsp_data
);

  import cmc_tb_pkg::*;

  // Wire delay to the store's input flop, within the 470 ps budget of the backing-store port.
  // With late_inputs set, the flop samples the request port and the reset pin as they stood
  // this long before the clock edge at which the top samples them.
  localparam real WIRE_DELAY_NS = 0.4;

  bit           late_inputs = 0;
  logic         late_in_reset = 1'b1;
  logic         late_valid = 1'b0;
  logic         late_write = 1'b0;
  logic [22:0]  late_addr = '0;
  logic [5:0]   late_tag = '0;
  logic [575:0] late_data = '0;

  always @(port_in_reset) late_in_reset <= #(WIRE_DELAY_NS) port_in_reset;
  always @(port_valid) late_valid <= #(WIRE_DELAY_NS) port_valid;
  always @(port_write) late_write <= #(WIRE_DELAY_NS) port_write;
  always @(port_addr) late_addr <= #(WIRE_DELAY_NS) port_addr;
  always @(port_tag) late_tag <= #(WIRE_DELAY_NS) port_tag;
  always @(port_data) late_data <= #(WIRE_DELAY_NS) port_data;

  // inputs as the store's flop sees them
  wire         in_reset = late_inputs ? late_in_reset : port_in_reset;
  wire         req_valid = late_inputs ? late_valid : port_valid;
  wire         req_write = late_inputs ? late_write : port_write;
  wire [22:0]  req_addr = late_inputs ? late_addr : port_addr;
  wire [5:0]   req_tag = late_inputs ? late_tag : port_tag;
  wire [575:0] req_data = late_inputs ? late_data : port_data;

  typedef struct {
    bit [5:0]   tag;
    bit [22:0]  addr;
    bit [575:0] data;
    longint     due;
    int         generation;
  } read_entry_t;

  // sparse contents, only pairs that were written or planted
  bit [575:0]  store [bit [22:0]];
  bit [22:0]   stored_pairs [$];
  int unsigned read_count [bit [22:0]];
  int unsigned write_count [bit [22:0]];
  bit [575:0]  flip_next_read [bit [22:0]];
  read_entry_t pending [$];

  // knobs set by the tests
  int unsigned ready_percent = 100;
  int unsigned latency_min = 6;
  int unsigned latency_max = 6;
  bit          hold = 0;
  int unsigned release_budget = 0;
  bit          verbose = 0;
  bit          trace_fences = 0;

  // counters and checks
  longint      cycle = 0;
  int          errors = 0;
  int unsigned reads_total = 0;
  int unsigned writes_total = 0;
  int unsigned fences_seen = 0;
  longint      last_due = 0;
  int          reset_cycles = 0;
  bit          first_read_after_reset = 0;
  bit          fence_required = 0;

  // Core resets are numbered from power-up, which is reset 1. A fence response counts for the
  // design only when it arrives after the reset has ended.
  int          generation = 0;
  bit          fence_since_release = 0;
  bit          own_fence_returned = 0;
  int unsigned stale_taken = 0;
  int unsigned reads_on_old_fence = 0;
  int unsigned responses_held_in_reset = 0;
  longint      reset_cycle [int];
  longint      release_cycle [int];
  longint      fence_issue_cycle [int];
  longint      fence_return_cycle [int];
  int          fence_return_generation [int];
  longint      first_read_cycle [int];

  bit          stalled = 0;
  bit          stalled_write = 0;
  bit [22:0]   stalled_addr = '0;
  bit [5:0]    stalled_tag = '0;
  bit [575:0]  stalled_data = '0;

  initial begin
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_tag = '0;
    rsp_data = '0;
  end

  function automatic bit [575:0] default_word(bit [22:0] addr);
    return pair_encode({initial_line({addr, 1'b1}), initial_line({addr, 1'b0})});
  endfunction

  function automatic bit [575:0] peek_word(bit [22:0] addr);
    if (store.exists(addr))
      return store[addr];
    return default_word(addr);
  endfunction

  function automatic void put_word(bit [22:0] addr, bit [575:0] word);
    if (!store.exists(addr))
      stored_pairs.push_back(addr);
    store[addr] = word;
  endfunction

  // corrected contents of one line and the worst state of its codewords
  function automatic void peek_line(input bit [23:0] line, output bit [255:0] data, output int state);
    bit [511:0] pair;
    int state_even;
    int state_odd;
    pair_decode(peek_word(line[23:1]), pair, state_even, state_odd);
    data = line[0] ? pair[511:256] : pair[255:0];
    state = line[0] ? state_odd : state_even;
  endfunction

  function automatic void flip_stored(bit [22:0] addr, int position);
    bit [575:0] word;
    word = peek_word(addr);
    word[position] = ~word[position];
    put_word(addr, word);
  endfunction

  function automatic void flip_returned(bit [22:0] addr, bit [575:0] mask);
    flip_next_read[addr] = mask;
  endfunction

  function automatic int unsigned reads_of(bit [22:0] addr);
    if (read_count.exists(addr))
      return read_count[addr];
    return 0;
  endfunction

  function automatic int unsigned writes_of(bit [22:0] addr);
    if (write_count.exists(addr))
      return write_count[addr];
    return 0;
  endfunction

  function automatic void report_error(string message);
    $display("ERROR %0t backing store: %s", $time, message);
    errors++;
  endfunction

  function automatic void trace(string message);
    if (trace_fences)
      $display("[%0d] backing store: %s", cycle, message);
  endfunction

  function automatic string phase_text(bit early, string early_text, string late_text);
    if (early)
      return early_text;
    return late_text;
  endfunction

  // The fence address has no meaning, so its data is a pattern that no line holds
  function automatic bit [575:0] fence_word();
    return pair_encode({8{64'hF3E7_1C5A_96D2_0B4E}});
  endfunction

  // responses waiting up to and including the fence of one reset, -1 when it is not waiting
  function automatic int responses_through_fence(int reset_number);
    foreach (pending[n])
      if (pending[n].tag == FENCE_TAG && pending[n].generation == reset_number)
        return n + 1;
    return -1;
  endfunction

  function automatic bit fence_waiting(int reset_number);
    return responses_through_fence(reset_number) > 0;
  endfunction

  // Reset of the store with the block. Every read that it owes is lost, fences included.
  function automatic void forget_reads();
    if (rsp_valid)
      report_error("store reset while a response is presented");
    trace($sformatf("store reset, %0d responses forgotten", pending.size()));
    pending.delete();
    hold = 0;
    release_budget = 0;
  endfunction

  // bursts of ready, 1 to 4 cycles, between 5 and 40 cycles of not ready
  bit          burst_on = 0;
  bit          burst_state = 0;
  int unsigned burst_left = 0;

  function automatic bit burst_ready();
    if (burst_left == 0) begin
      burst_state = !burst_state;
      burst_left = burst_state ? 1 + rnd(4) : 5 + rnd(36);
    end
    burst_left--;
    return burst_state;
  endfunction

  // Order of a clear's writebacks. Each write is matched to the read of its read-modify-write,
  // and the line that it writes back is the half of the word whose data changed.
  typedef struct {
    bit [22:0]  addr;
    bit [575:0] old_word;
    int         read_rank;
    int         write_rank;
    int         global_set;
  } order_entry_t;

  bit           order_on = 0;
  bit [7:0]     order_base = '0;
  bit [3:0]     order_size = '0;
  bit           order_pairs [bit [22:0]];
  order_entry_t order_rmw [$];
  int           order_writes [$];
  string        order_problem = "";

  function automatic void order_start(bit [7:0] base, bit [3:0] size);
    order_rmw.delete();
    order_writes.delete();
    order_problem = "";
    order_base = base;
    order_size = size;
    order_pairs.delete();
    order_on = 1;
  endfunction

  // Follow only these pairs, so that reads of other instances during the clear are left out
  function automatic void order_watch(bit [22:0] addr);
    order_pairs[addr] = 1;
  endfunction

  function automatic bit order_follows(bit [22:0] addr);
    return order_pairs.size() == 0 || order_pairs.exists(addr);
  endfunction

  function automatic void order_take_read(bit [22:0] addr);
    order_entry_t entry;
    entry.addr = addr;
    entry.old_word = peek_word(addr);
    entry.read_rank = order_rmw.size();
    entry.write_rank = -1;
    entry.global_set = -1;
    order_rmw.push_back(entry);
  endfunction

  function automatic void order_take_write(bit [22:0] addr, bit [575:0] word);
    bit [511:0] old_data;
    bit [511:0] new_data;
    bit [7:0] mask;
    bit [23:0] line;
    bit even_changed;
    bit odd_changed;
    int state_even;
    int state_odd;
    int n;
    n = -1;
    foreach (order_rmw[k])
      if (order_rmw[k].addr == addr && order_rmw[k].write_rank < 0)
        n = k;
    if (n < 0) begin
      if (order_problem == "")
        order_problem = $sformatf("write of pair %h with no read of it during the clear", addr);
      return;
    end
    pair_decode(order_rmw[n].old_word, old_data, state_even, state_odd);
    pair_decode(word, new_data, state_even, state_odd);
    even_changed = old_data[255:0] != new_data[255:0];
    odd_changed = old_data[511:256] != new_data[511:256];
    if (even_changed == odd_changed && order_problem == "")
      order_problem = $sformatf("write of pair %h changes %s of its lines", addr, even_changed ? "both" : "neither");
    line = {addr, odd_changed};
    mask = 8'((1 << order_size) - 1);
    order_rmw[n].global_set = int'((order_base & ~mask) | (line[7:0] & mask));
    order_rmw[n].write_rank = order_writes.size();
    order_writes.push_back(n);
  endfunction

  // global sets in the order that the writes reached the store
  function automatic string order_text();
    string text;
    text = "";
    foreach (order_writes[w])
      text = {text, $sformatf(" %0d", order_rmw[order_writes[w]].global_set)};
    return text;
  endfunction

  // Writes must reach the store in ascending global sets, and each write must keep the place
  // of its read, which fixes the way order within a set
  function automatic string order_finish();
    int previous;
    order_on = 0;
    if (order_problem != "")
      return order_problem;
    foreach (order_rmw[n])
      if (order_rmw[n].write_rank < 0)
        return $sformatf("read of pair %h during the clear has no write", order_rmw[n].addr);
    previous = -1;
    foreach (order_writes[w]) begin
      if (order_rmw[order_writes[w]].global_set < previous)
        return $sformatf("clear writes reached the backing store in global sets%s, expected ascending",
                         order_text());
      if (order_writes[w] != w)
        return $sformatf("write %0d of the clear completes read %0d, out of read order, in global sets%s",
                         w, order_writes[w], order_text());
      previous = order_rmw[order_writes[w]].global_set;
    end
    return "";
  endfunction

  always @(posedge clk)
    if (order_on && req_valid && req_ready && order_follows(req_addr)) begin
      if (req_write)
        order_take_write(req_addr, req_data);
      else if (req_tag != FENCE_TAG)
        order_take_read(req_addr);
    end

  always @(posedge clk) begin
    read_entry_t entry;
    int unsigned latency;

    cycle = cycle + 1;

    // Take a request with the state from before a core reset. The port's valid register is
    // cleared at the first edge after rst_n falls, so a request may still be taken at that edge,
    // and it belongs to the reset before.
    // request must hold while stalled
    if (stalled && !in_reset) begin
      if (!req_valid)
        report_error("bs_req_valid dropped before bs_req_ready");
      else if (req_write != stalled_write || req_addr != stalled_addr || req_tag != stalled_tag ||
               (req_write && req_data != stalled_data))
        report_error("bs_req payload changed while stalled");
    end

    // request handshake
    stalled = 0;
    if (req_valid && req_ready) begin
      if (req_write) begin
        put_word(req_addr, req_data);
        if (write_count.exists(req_addr))
          write_count[req_addr]++;
        else
          write_count[req_addr] = 1;
        writes_total++;
        if (verbose)
          $display("%0t backing store: write pair %h", $time, req_addr);
      end else begin
        if (req_tag == FENCE_TAG) begin
          if (!first_read_after_reset)
            report_error("read with the fence tag outside a reset fence");
          fences_seen++;
          fence_issue_cycle[generation] = cycle;
          trace($sformatf("fence of core reset %0d issued, %0d responses ahead of it", generation, pending.size()));
        end else begin
          if (!fence_since_release)
            report_error($sformatf("read of pair %h issued before any fence returned", req_addr));
          if (first_read_after_reset && fence_required)
            report_error("first read after a core reset is not the fence");
          if (!first_read_cycle.exists(generation)) begin
            first_read_cycle[generation] = cycle;
            trace($sformatf("first read after core reset %0d issued%s", generation,
                            phase_text(own_fence_returned, "", ", before its own fence returned")));
          end
          if (!own_fence_returned)
            reads_on_old_fence++;
          if (read_count.exists(req_addr))
            read_count[req_addr]++;
          else
            read_count[req_addr] = 1;
        end
        first_read_after_reset = 0;
        fence_required = 0;
        entry.tag = req_tag;
        entry.addr = req_addr;
        entry.data = req_tag == FENCE_TAG ? fence_word() : peek_word(req_addr);
        entry.generation = generation;
        if (flip_next_read.exists(req_addr)) begin
          entry.data = entry.data ^ flip_next_read[req_addr];
          flip_next_read.delete(req_addr);
        end
        latency = latency_min + rnd(latency_max - latency_min + 1);
        entry.due = cycle + latency;
        if (entry.due < last_due)
          entry.due = last_due;
        last_due = entry.due;
        pending.push_back(entry);
        reads_total++;
        if (verbose)
          $display("%0t backing store: read pair %h tag %0d", $time, req_addr, req_tag);
      end
    end else if (req_valid && !in_reset) begin
      stalled = 1;
      stalled_write = req_write;
      stalled_addr = req_addr;
      stalled_tag = req_tag;
      stalled_data = req_data;
    end

    // track the reset for the port checks and the fence
    if (in_reset) begin
      if (reset_cycles == 0) begin
        generation++;
        reset_cycle[generation] = cycle;
        trace($sformatf("core reset %0d asserted, %0d responses waiting", generation, pending.size()));
      end
      reset_cycles = reset_cycles + 1;
      first_read_after_reset = 1;
      fence_required = 1;
      fence_since_release = 0;
      own_fence_returned = 0;
      stalled = 0;
      if (req_valid && reset_cycles > 1)
        report_error($sformatf("bs_req_valid high in cycle %0d of core reset", reset_cycles));
      if (reset_cycles > 4 && rsp_ready)
        report_error("bs_rsp_ready high during core reset");
    end else begin
      if (reset_cycles > 0) begin
        release_cycle[generation] = cycle;
        trace($sformatf("core reset %0d released, %0d responses waiting", generation, pending.size()));
      end
      reset_cycles = 0;
    end
    if (rsp_valid && !rsp_ready && in_reset)
      responses_held_in_reset++;

    // response handshake
    if (rsp_valid && rsp_ready) begin
      if (pending[0].tag == FENCE_TAG) begin
        if (!fence_return_cycle.exists(pending[0].generation)) begin
          fence_return_cycle[pending[0].generation] = cycle;
          fence_return_generation[pending[0].generation] = generation;
        end
        if (pending[0].generation == generation) begin
          trace($sformatf("fence of core reset %0d returned%s", generation, phase_text(in_reset, ", in that reset", "")));
          if (!in_reset)
            own_fence_returned = 1;
        end else begin
          trace($sformatf("old fence of core reset %0d returned after core reset %0d%s", pending[0].generation,
                          generation, phase_text(in_reset, ", in that reset", "")));
        end
        if (!in_reset)
          fence_since_release = 1;
      end else if (pending[0].generation != generation) begin
        trace($sformatf("stale response tag %0d of pair %h, read before core reset %0d, taken%s", pending[0].tag,
                        pending[0].addr, generation, phase_text(in_reset, " in that reset", " after it")));
        if (!in_reset)
          stale_taken++;
      end
      pending.pop_front();
    end

    // back-pressure
    if (burst_on)
      req_ready <= burst_ready();
    else
      req_ready <= chance(ready_percent);

    // present the oldest due response, held until taken
    if (rsp_valid && !rsp_ready) begin
      rsp_valid <= 1'b1;
    end else if (pending.size() > 0 && (!hold || release_budget > 0) && pending[0].due <= cycle) begin
      if (hold)
        release_budget--;
      rsp_valid <= 1'b1;
      rsp_tag <= pending[0].tag;
      rsp_data <= pending[0].data;
    end else begin
      rsp_valid <= 1'b0;
    end
  end

endmodule
