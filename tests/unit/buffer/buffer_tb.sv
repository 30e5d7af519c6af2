// Data buffer unit testbench

`timescale 1ps / 1ps

module buffer_tb;
  import ssp_pkg::*;

  localparam int CORE_PERIOD = 6666;
  localparam int PORTS = 5;
  localparam int WRITERS = 3;
  localparam int READERS = 2;
  localparam int WORDS = 2048;
  localparam int RESETS = 200;
  localparam int PHASE_CYCLES = 600;

  // A write is at the macro 4 to 12 cycles after it was taken, and a read
  // passes the same stages to the macro, so a read taken 9 or more cycles
  // after a write of its word must see it, and one taken 9 or more cycles
  // before it must not. Reads in between may see either version.
  localparam int RACE_WINDOW = 8;

  // port indices, the writers first
  localparam int RESPONSE_WRITE = 2;
  localparam int DATA_READ = 3;
  localparam int RESPONSE_READ = 4;

  typedef struct {
    int          accepted;
    logic [10:0] address;
    logic [63:0] data;
    logic [1:0]  mask;
  } access_t;

  typedef struct {
    int          accepted;
    logic [63:0] value;
    logic [1:0]  known;
  } version_t;

  // Every queue sits in a class object and is changed through a handle in a
  // local variable. Verilator 5.046 pushed onto a temporary copy of a queue
  // selected by a variable index, so the entry was lost.
  class access_list;
    access_t items[$];
  endclass

  class version_list;
    version_t items[$];
  endclass

  // clock, reset, cycle count
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  bit   release_next = 1'b0;
  int   cycle = 0;

  always #(CORE_PERIOD / 2) clk = !clk;

  // ports
  logic        valid [PORTS];
  logic        ready [PORTS];
  logic [10:0] address [PORTS];
  logic [63:0] wr_data [WRITERS];
  logic [1:0]  wr_mask [WRITERS];
  logic        rd_data_valid [READERS];
  logic [63:0] rd_data [READERS];

  ssp_data_buffer u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .lane_a_wr_valid(valid[0]),
    .lane_a_wr_ready(ready[0]),
    .lane_a_wr_addr(address[0]),
    .lane_a_wr_data(wr_data[0]),
    .lane_a_wr_mask(wr_mask[0]),
    .lane_b_wr_valid(valid[1]),
    .lane_b_wr_ready(ready[1]),
    .lane_b_wr_addr(address[1]),
    .lane_b_wr_data(wr_data[1]),
    .lane_b_wr_mask(wr_mask[1]),
    .rsp_wr_valid(valid[2]),
    .rsp_wr_ready(ready[2]),
    .rsp_wr_addr(address[2]),
    .rsp_wr_data(wr_data[2]),
    .rsp_wr_mask(wr_mask[2]),
    .data_rd_valid(valid[DATA_READ]),
    .data_rd_ready(ready[DATA_READ]),
    .data_rd_addr(address[DATA_READ]),
    .data_rd_data_valid(rd_data_valid[0]),
    .data_rd_data(rd_data[0]),
    .rsp_rd_valid(valid[RESPONSE_READ]),
    .rsp_rd_ready(ready[RESPONSE_READ]),
    .rsp_rd_addr(address[RESPONSE_READ]),
    .rsp_rd_data_valid(rd_data_valid[1]),
    .rsp_rd_data(rd_data[1])
  );

  // macro pins, where a write is seen
  logic        macro_write [BANKS];
  logic [7:0]  macro_row [BANKS];
  logic [63:0] macro_din [BANKS];
  logic [63:0] macro_bm [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_probe
    assign macro_write[bank] = u_dut.g_bank[bank].u_bank.u_macro.A_MEN && u_dut.g_bank[bank].u_bank.u_macro.A_WEN;
    assign macro_row[bank] = u_dut.g_bank[bank].u_bank.u_macro.A_ADDR;
    assign macro_din[bank] = u_dut.g_bank[bank].u_bank.u_macro.A_DIN;
    assign macro_bm[bank] = u_dut.g_bank[bank].u_bank.u_macro.A_BM;
  end

  // bank arbiter ports
  logic [PORTS-1:0] arbiter_request [BANKS];
  logic [PORTS-1:0] arbiter_urgent [BANKS];
  logic [PORTS-1:0] arbiter_grant [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_arbiter_probe
    assign arbiter_request[bank] = u_dut.g_bank[bank].u_arbiter.request;
`ifdef PLAIN_ARBITER
    assign arbiter_urgent[bank] = '0;
`else
    assign arbiter_urgent[bank] = u_dut.g_bank[bank].u_arbiter.urgent;
`endif
    assign arbiter_grant[bank] = u_dut.g_bank[bank].u_arbiter.grant;
  end

  // results
  int    passed = 0;
  int    failed = 0;
  int    errors = 0;
  string fault = "none";
  string current_test = "";
  string last_test = "";

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      if (errors < 10) begin
        $display("  error at cycle %0d: %s", cycle, what);
      end
      errors++;
    end
  endtask

  task automatic finish_test(input string name);
    if (errors == 0) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      if (errors > 10) begin
        $display("  %0d errors in all", errors);
      end
      $display("FAIL %s", name);
      failed++;
    end
    errors = 0;

    // End the run at the test that a sweep over seeds looks at. The finish
    // takes effect at the end of the time step, so the sequence is held here
    // until then.
    if (name == last_test) begin
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
      wait (1'b0);
    end
  endtask

  function automatic string port_name(input int port);
    case (port)
      0: return "lane A write";
      1: return "lane B write";
      2: return "response write";
      3: return "data read";
      default: return "response read";
    endcase
  endfunction

  function automatic logic [63:0] half_words(input logic [1:0] mask);
    return {{32{mask[1]}}, {32{mask[0]}}};
  endfunction

  // Limits, which a fault run narrows. A latency counts the edge that takes
  // the request as its first cycle, and ends at the macro's edge for a write
  // and at the return register for a read, one edge before the requester
  // samples rd_data_valid.
  int service_limit = 5;
  int write_latency_min = 4;
  int write_latency_max = 12;
  int read_latency_min = 7;
  int read_latency_max = 15;
  int urgent_limit = PORTS - 1;

  // reference memory, pending writes and outstanding reads
  version_list history [WORDS];
  access_list  pending [WRITERS];
  access_list  outstanding [READERS];

  // per test figures
  int reads_checked;
  int reads_raced;
  int writes_seen;
  int longest_wait;
  int write_latency_low;
  int write_latency_high;
  int read_latency_low;
  int read_latency_high;
  int pair_returns;
  int bank_meetings;
  int reader_refusals;
  bit order_broken = 1'b0;
  bit record_broken = 1'b0;

  task automatic clear_figures();
    reads_checked = 0;
    reads_raced = 0;
    writes_seen = 0;
    longest_wait = 0;
    write_latency_low = 1000;
    write_latency_high = 0;
    read_latency_low = 1000;
    read_latency_high = 0;
    pair_returns = 0;
    bank_meetings = 0;
    reader_refusals = 0;
    for (int port = 0; port < PORTS; port++) begin
      taken[port] = 0;
    end
  endtask

  // enter a taken write into the reference
  task automatic record_write(input access_t write);
    version_list versions;
    version_t    last;
    version_t    next;
    logic [63:0] bits;
    versions = history[write.address];
    last = versions.items[$];
    bits = half_words(write.mask);
    next.accepted = write.accepted;
    next.value = (last.value & ~bits) | (write.data & bits);
    next.known = last.known | write.mask;
    versions.items.push_back(next);

    // drop versions that no read in flight can still see
    while (versions.items.size() > 1 && versions.items[1].accepted < cycle - 40) begin
      void'(versions.items.pop_front());
    end
  endtask

  // check a returned word against the versions its read may see
  task automatic check_return(input int reader);
    access_list  reads;
    version_list versions;
    access_t     read;
    version_t    version;
    int          first;
    int          last;
    int          latency;
    bit          match;
    logic [63:0] bits;
    string       name;
    name = port_name(DATA_READ + reader);
    reads = outstanding[reader];
    if (reads.items.size() == 0) begin
      check(1'b0, $sformatf("%s returned a word with no read outstanding", name));
      return;
    end
    read = reads.items.pop_front();
    versions = history[read.address];

    latency = cycle - read.accepted;
    read_latency_low = latency < read_latency_low ? latency : read_latency_low;
    read_latency_high = latency > read_latency_high ? latency : read_latency_high;
    check(latency >= read_latency_min, $sformatf("%s of word %0d has read latency %0d, below %0d", name, read.address, latency, read_latency_min));
    check(latency <= read_latency_max, $sformatf("%s of word %0d has read latency %0d, above %0d", name, read.address, latency, read_latency_max));

    first = 0;
    last = 0;
    foreach (versions.items[v]) begin
      if (versions.items[v].accepted <= read.accepted - RACE_WINDOW - 1) begin
        first = v;
      end
      if (versions.items[v].accepted <= read.accepted + RACE_WINDOW) begin
        last = v;
      end
    end
    match = 1'b0;
    for (int v = first; v <= last; v++) begin
      version = versions.items[v];
      bits = half_words(version.known);
      if ((rd_data[reader] & bits) == (version.value & bits)) begin
        match = 1'b1;
      end
    end
    reads_checked++;
    if (first != last) begin
      reads_raced++;
    end
    version = versions.items[last];
    check(match, $sformatf("%s of word %0d taken at cycle %0d returned %h, expected %h (known halves %b, %0d versions)",
                           name, read.address, read.accepted, rd_data[reader], version.value, version.known, last - first + 1));
  endtask

  // a write at the macro must be the oldest pending write of one writer
  task automatic check_macro_write(input int bank);
    access_list writes;
    access_t    write;
    bit         found;
    int         latency;
    found = 1'b0;
    for (int port = 0; port < WRITERS; port++) begin
      writes = pending[port];
      if (!found && writes.items.size() != 0) begin
        write = writes.items[0];
        if (write.address == {macro_row[bank], 3'(bank)} && write.data == macro_din[bank] && half_words(write.mask) == macro_bm[bank]) begin
          found = 1'b1;
          void'(writes.items.pop_front());
          latency = cycle - write.accepted + 1;
          writes_seen++;
          write_latency_low = latency < write_latency_low ? latency : write_latency_low;
          write_latency_high = latency > write_latency_high ? latency : write_latency_high;
          check(latency >= write_latency_min, $sformatf("%s of word %0d has write latency %0d, below %0d", port_name(port), write.address, latency, write_latency_min));
          check(latency <= write_latency_max, $sformatf("%s of word %0d has write latency %0d, above %0d", port_name(port), write.address, latency, write_latency_max));
        end
      end
    end
    check(found, $sformatf("write at bank %0d row %0d data %h matches no writer's oldest pending write", bank, macro_row[bank], macro_din[bank]));
  endtask

  // Each bank's pointer as the rule of the Microarchitecture document,
  // section Data buffer ports, moves it, and each port's refusals of its
  // queue head. Port p comes first after a pointer at p - 1.
  int rule_pointer [BANKS];
  int refusals [PORTS];

  function automatic string grant_name(input logic [PORTS-1:0] grant);
    if (grant == '0) return "none";
    for (int port = 0; port < PORTS; port++) begin
      if (grant == PORTS'(1) << port) return port_name(port);
    end
    return $sformatf("%b", grant);
  endfunction

  task automatic reset_arbiter_rule();
    for (int bank = 0; bank < BANKS; bank++) begin
      rule_pointer[bank] = PORTS - 1;
    end
    for (int port = 0; port < PORTS; port++) begin
      refusals[port] = 0;
    end
  endtask

  // The grant is the plain rotation from the pointer. The data reader loses
  // a bank only where that rotation puts another port first, and the pointer
  // leaves the place before the reader only after a meeting that the reader
  // lost or in which a refused port other than the reader was urgent.
  task automatic check_arbiters();
    logic [PORTS-1:0] urgent;
    logic [PORTS-1:0] refused_anywhere;
    refused_anywhere = '0;

    // urgent flags from the refusal counts
    for (int port = 0; port < PORTS; port++) begin
      urgent[port] = refusals[port] + 1 + (port - DATA_READ + PORTS) % PORTS > urgent_limit;
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      logic [PORTS-1:0] request;
      logic [PORTS-1:0] expected;
      logic [PORTS-1:0] refused;
      int               winner;
      request = arbiter_request[bank];

      // grant by rotation from the pointer
      winner = -1;
      for (int place = 1; place <= PORTS; place++) begin
        int port;
        port = (rule_pointer[bank] + place) % PORTS;
        if (winner < 0 && request[port]) begin
          winner = port;
        end
      end
      expected = winner < 0 ? '0 : PORTS'(1) << winner;
      refused = request & ~expected;
      bank_meetings += refused != '0 ? 1 : 0;
      reader_refusals += refused[DATA_READ] ? 1 : 0;

      // The messages are formatted only on a miss, which keeps the check
      // cheap in the page read sweep.
      if ((arbiter_urgent[bank] & request) != (urgent & request)) begin
        check(1'b0, $sformatf("bank %0d arbiter has urgent flags %b where the refusal counts give %b (requests %b)",
                              bank, arbiter_urgent[bank] & request, urgent & request, request));
      end
      if (arbiter_grant[bank] != expected) begin
        check(1'b0, $sformatf("bank %0d arbiter granted %s where the pointer rule grants %s (requests %b, urgent %b, pointer at %s)",
                              bank, grant_name(arbiter_grant[bank]), grant_name(expected), request, urgent & request,
                              port_name(rule_pointer[bank])));
      end

      // move the pointer
      if (refused[DATA_READ]) begin
        rule_pointer[bank] = winner;
      end else if ((refused & urgent & ~(PORTS'(1) << DATA_READ)) == '0) begin
        rule_pointer[bank] = DATA_READ - 1;
      end else begin
        rule_pointer[bank] = winner;
      end

      // the injected fault lets bank 5 follow the winner in every cycle
      if (bank == 5 && winner >= 0 && fault == "pointer_rule") begin
        rule_pointer[bank] = winner;
      end
      refused_anywhere |= request & ~arbiter_grant[bank];
    end

    // count the refusals that the heads met
    for (int port = 0; port < PORTS; port++) begin
      refusals[port] = !refused_anywhere[port] ? 0 : refusals[port] == 7 ? 7 : refusals[port] + 1;
    end
  endtask

  // traffic settings
  int         rate [PORTS];
  logic [7:0] bank_set [PORTS];
  bit         pair_mode = 1'b0;
  int         reader_pair = -1;
  int         period [PORTS];
  int         period_offset [PORTS];
  int         start_cycle [PORTS];
  int         stream [PORTS];
  int         taken [PORTS];
  access_list plan [PORTS];
  int         waited [PORTS];
  int         first_requests = 0;
  int         first_accepted = 0;
  bit         first_cycle = 1'b0;
  bit         ask_after_reset = 1'b1;

  function automatic logic [10:0] pick_address(input int port);
    int bank;
    int row;
    do begin
      bank = $urandom_range(BANKS - 1);
    end while (!bank_set[port][bank]);

    // every word has one writer, chosen by its row
    row = $urandom_range(255);
    if (port < WRITERS) begin
      row = (row / WRITERS) * WRITERS + port;
      if (row > 255) begin
        row -= WRITERS;
      end
    end
    return {row[7:0], bank[2:0]};
  endfunction

  // the next word of a port that runs through its words in order
  function automatic logic [10:0] stream_address(input int port);
    int row;
    if (port >= WRITERS) begin
      return 11'(stream[port] % WORDS);
    end
    row = (stream[port] / BANKS) % 85 * WRITERS + port;
    return {row[7:0], 3'(stream[port] % BANKS)};
  endfunction

  function automatic logic [1:0] pick_mask();
    int draw;
    draw = $urandom_range(99);
    if (draw < 70) return 2'b11;
    if (draw < 84) return 2'b10;
    if (draw < 98) return 2'b01;
    return 2'b00;
  endfunction

  // score on the rising edge, then drive the next requests
  always @(posedge clk) begin
    if (rst_n) begin
      // returns
      if (rd_data_valid[0] && rd_data_valid[1] && outstanding[0].items.size() != 0 && outstanding[1].items.size() != 0) begin
        if ((outstanding[0].items[0].address[2:0] ^ outstanding[1].items[0].address[2:0]) == 3'd1) begin
          pair_returns++;
        end
      end
      for (int reader = 0; reader < READERS; reader++) begin
        if (rd_data_valid[reader]) begin
          check_return(reader);
        end
      end

      // A request's wait counts the cycles from the first in which its valid
      // is high to the one in which ready is high as well, both included, so
      // a valid high with ready low is a refusal.
      for (int port = 0; port < PORTS; port++) begin
        if (valid[port]) begin
          waited[port]++;
          if (waited[port] == service_limit + 1) begin
            check(1'b0, $sformatf("%s waited more than %0d cycles", port_name(port), service_limit));
          end
          if (ready[port]) begin
            taken[port]++;
            longest_wait = waited[port] > longest_wait ? waited[port] : longest_wait;
            waited[port] = 0;
          end
        end
      end

      // taken requests
      if (first_cycle) begin
        for (int port = 0; port < PORTS; port++) begin
          first_accepted += (valid[port] && ready[port]) ? 1 : 0;
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        if (valid[port] && ready[port]) begin
          access_list queue;
          access_t    request;
          request.accepted = cycle;
          request.address = address[port];
          request.data = port < WRITERS ? wr_data[port] : '0;
          request.mask = port < WRITERS ? wr_mask[port] : '0;
          if (port < WRITERS) begin
            record_write(request);

            // the injected fault keeps a wrong data word in one pending write
            if (fault == "write_record" && !record_broken && current_test == "random_all_banks") begin
              request.data[7] = !request.data[7];
              record_broken = 1'b1;
            end
            queue = pending[port];
            queue.items.push_back(request);
          end else begin
            queue = outstanding[port - DATA_READ];
            if (fault == "order" && !order_broken && current_test == "random_all_banks" && port == DATA_READ && queue.items.size() != 0
                && queue.items[$].address != request.address) begin
              // the injected fault expects two reads of the data reader swapped
              queue.items.insert(queue.items.size() - 1, request);
              order_broken = 1'b1;
            end else begin
              queue.items.push_back(request);
            end
          end
        end
      end
    end

    // writes at the macro, in reset too
    for (int bank = 0; bank < BANKS; bank++) begin
      if (macro_write[bank]) begin
        check_macro_write(bank);
      end
    end

    // bank grants against the pointer rule
    // An arbiter of plain rotation, as release 1.0 has, has no pointer rule
    // to check.
`ifdef PLAIN_ARBITER
    if (1'b0) begin
`else
    if (rst_n) begin
`endif
      check_arbiters();
    end else begin
      reset_arbiter_rule();
    end

    cycle++;
    first_cycle = 1'b0;

    // next requests
    if (!rst_n && !release_next) begin
      for (int port = 0; port < PORTS; port++) begin
        valid[port] <= 1'b0;
        waited[port] = 0;
      end
    end else if (release_next && ask_after_reset) begin
      // every port asks in the first cycle after the reset
      for (int port = 0; port < PORTS; port++) begin
        valid[port] <= 1'b1;
        address[port] <= pick_address(port);
        if (port < WRITERS) begin
          wr_data[port] <= {$urandom, $urandom};
          wr_mask[port] <= pick_mask();
        end
      end
      first_requests += PORTS;
      first_cycle = 1'b1;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (!valid[port] || ready[port]) begin
          access_list steps;
          steps = plan[port];
          if (steps.items.size() != 0) begin
            access_t step;
            step = steps.items.pop_front();
            valid[port] <= 1'b1;
            address[port] <= step.address;
            if (port < WRITERS) begin
              wr_data[port] <= step.data;
              wr_mask[port] <= step.mask;
            end
          end else if (pair_mode && port >= DATA_READ) begin
            valid[port] <= 1'b0;
          end else begin
            bit ask;
            ask = period[port] > 0 ? cycle % period[port] == period_offset[port] : $urandom_range(99) < rate[port];
            ask = ask && cycle >= start_cycle[port];
            valid[port] <= ask;
            address[port] <= stream[port] >= 0 ? stream_address(port) : pick_address(port);
            if (ask && stream[port] >= 0) begin
              stream[port]++;
            end
            if (port < WRITERS) begin
              wr_data[port] <= {$urandom, $urandom};
              wr_mask[port] <= pick_mask();
            end
          end
        end
      end

      // Both readers take the two banks of one pair in the same cycle. A
      // reader still held keeps the other back, so they stay in step.
      if (pair_mode && (!valid[DATA_READ] || ready[DATA_READ]) && (!valid[RESPONSE_READ] || ready[RESPONSE_READ])
          && plan[DATA_READ].items.size() == 0 && plan[RESPONSE_READ].items.size() == 0) begin
        int pair;
        int swap;
        int data_pair;
        logic [7:0] rows [READERS];
        pair = reader_pair < 0 ? $urandom_range(BANKS / 2 - 1) : reader_pair;
        swap = $urandom_range(1);
        rows[0] = 8'($urandom);
        rows[1] = 8'($urandom);

        // the injected fault puts the data reader on the next pair
        data_pair = fault == "pair_skew" ? (pair + 1) % (BANKS / 2) : pair;
        valid[DATA_READ] <= 1'b1;
        valid[RESPONSE_READ] <= 1'b1;
        address[DATA_READ] <= {rows[0], 3'(2 * data_pair + swap)};
        address[RESPONSE_READ] <= {rows[1], 3'(2 * pair + 1 - swap)};
      end
    end
  end

  // core reset of a given length, asserted between edges
  int resets_done = 0;
  int reads_voided = 0;
  int resets_with_both_reads = 0;
  int writes_cancelled = 0;
  int reset_length = 0;

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #($urandom_range(500, CORE_PERIOD - 500));
    rst_n = 1'b0;
    resets_done++;

    // reads in flight are dropped with their requesters
    if (outstanding[0].items.size() != 0 && outstanding[1].items.size() != 0) begin
      resets_with_both_reads++;
    end
    for (int reader = 0; reader < READERS; reader++) begin
      access_list reads;
      reads = outstanding[reader];
      reads_voided += reads.items.size();
      reads.items.delete();
    end

    // a pending write may or may not reach its word
    for (int port = 0; port < WRITERS; port++) begin
      access_list writes;
      writes = pending[port];
      foreach (writes.items[w]) begin
        version_list versions;
        int          newest;
        versions = history[writes.items[w].address];
        newest = versions.items.size() - 1;
        versions.items[newest].known = versions.items[newest].known & ~writes.items[w].mask;
      end
    end
    for (int word = 0; word < WORDS; word++) begin
      version_list versions;
      version_t    last;
      versions = history[word];
      last = versions.items[$];
      last.accepted = -1000;
      versions.items.delete();
      versions.items.push_back(last);
    end

    repeat (cycles - 1) @(posedge clk);
    #1 release_next = 1'b1;
    @(posedge clk);
    #500 rst_n = 1'b1;
    release_next = 1'b0;

    // writes not at the macro by now are lost
    for (int port = 0; port < WRITERS; port++) begin
      access_list writes;
      writes = pending[port];
      writes_cancelled += writes.items.size();
      writes.items.delete();
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_plans();
    while (plan[0].items.size() + plan[1].items.size() + plan[2].items.size() + plan[3].items.size() + plan[4].items.size() != 0) begin
      @(posedge clk);
    end
  endtask

  task automatic set_traffic(input int percent, input logic [7:0] banks);
    for (int port = 0; port < PORTS; port++) begin
      rate[port] = percent;
      bank_set[port] = banks;
    end
  endtask

  // stop new requests and check that everything taken has come out
  task automatic drain();
    set_traffic(0, 8'hff);
    pair_mode = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      access_list steps;
      steps = plan[port];
      steps.items.delete();
    end
    wait_cycles(40);
    for (int port = 0; port < PORTS; port++) begin
      check(!valid[port], $sformatf("%s still holds a request after the drain", port_name(port)));
    end
    for (int port = 0; port < WRITERS; port++) begin
      check(pending[port].items.size() == 0, $sformatf("%0d %s requests never reached the macro", pending[port].items.size(), port_name(port)));
    end
    for (int reader = 0; reader < READERS; reader++) begin
      check(outstanding[reader].items.size() == 0, $sformatf("%0d %s requests never returned", outstanding[reader].items.size(), port_name(DATA_READ + reader)));
    end
  endtask

  task automatic report_figures();
    $display("  %0d reads checked, %0d of them racing a write, %0d writes seen at the macro", reads_checked, reads_raced, writes_seen);
    $display("  write latency %0d to %0d, read latency %0d to %0d, longest wait %0d cycles",
             write_latency_low, write_latency_high, read_latency_low, read_latency_high, longest_wait);
    $display("  %0d bank meetings checked against the pointer rule, %0d of them refusing the data reader", bank_meetings, reader_refusals);
  endtask

  // One start of the page read against both lanes, from a core reset, so
  // that every arbiter starts from its reset state and no seed sets the
  // phase. The delays are in cycles after the first cycle of the window.
  int phase_words_low;
  int phase_words_high;
  int phase_lane_low;

  task automatic page_read_phase_case(input int lane_a_delay, input int lane_b_delay, input int reader_bank, input int reader_delay);
    int first;
    int words;
    set_traffic(0, 8'hff);
    core_reset(3);

    // streams from the window's first cycle, each lane on its own parity
    first = cycle + 2;
    for (int port = 0; port < PORTS; port++) begin
      taken[port] = 0;
    end
    stream[0] = 0;
    stream[1] = 0;
    stream[DATA_READ] = reader_bank;
    period[0] = 2;
    period[1] = 2;
    start_cycle[0] = first + lane_a_delay;
    start_cycle[1] = first + lane_b_delay;
    period_offset[0] = start_cycle[0] % 2;
    period_offset[1] = start_cycle[1] % 2;
    rate[DATA_READ] = 100;
    start_cycle[DATA_READ] = first + reader_delay;

    // the injected fault lets the data reader ask only every other cycle
    if (fault == "phase_reader_rate") begin
      period[DATA_READ] = 2;
      period_offset[DATA_READ] = start_cycle[DATA_READ] % 2;
    end

    // count the words taken in the window
    do begin
      @(negedge clk);
    end while (cycle < first + PHASE_CYCLES);
    words = taken[DATA_READ];
    phase_words_low = words < phase_words_low ? words : phase_words_low;
    phase_words_high = words > phase_words_high ? words : phase_words_high;
    phase_lane_low = taken[0] < phase_lane_low ? taken[0] : phase_lane_low;
    phase_lane_low = taken[1] < phase_lane_low ? taken[1] : phase_lane_low;
    check(words * 3 >= PHASE_CYCLES * 2,
          $sformatf("in phase lane A +%0d, lane B +%0d, reader at bank %0d +%0d the data reader took %0d words in %0d cycles, below 2 in 3",
                    lane_a_delay, lane_b_delay, reader_bank, reader_delay, words, PHASE_CYCLES));

    // stop the streams
    for (int port = 0; port < PORTS; port++) begin
      period[port] = 0;
      period_offset[port] = 0;
      start_cycle[port] = 0;
      stream[port] = -1;
    end
    drain();
  endtask

  initial begin
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("last_test=%s", last_test));
    case (fault)
      "write_latency_min": write_latency_min = 5;
      "write_latency_max": write_latency_max = 11;
      "read_latency_min": read_latency_min = 8;
      "read_latency_max": read_latency_max = 14;
      "service": service_limit = 4;
      "urgent_limit": urgent_limit = PORTS - 2;
      default: ;
    endcase
    $display("data buffer unit test, fault injection: %s", fault);
    for (int port = 0; port < PORTS; port++) begin
      plan[port] = new();
      period[port] = 0;
      period_offset[port] = 0;
      start_cycle[port] = 0;
      stream[port] = -1;
      valid[port] = 1'b0;
      address[port] = '0;
      waited[port] = 0;
    end
    for (int port = 0; port < WRITERS; port++) begin
      pending[port] = new();
    end
    for (int reader = 0; reader < READERS; reader++) begin
      outstanding[reader] = new();
    end
    for (int port = 0; port < WRITERS; port++) begin
      wr_data[port] = '0;
      wr_mask[port] = '0;
    end
    for (int word = 0; word < WORDS; word++) begin
      version_list versions;
      version_t    blank;
      blank.accepted = -1000;
      blank.value = '0;
      blank.known = 2'b00;
      versions = new();
      versions.items.push_back(blank);
      history[word] = versions;
    end
    set_traffic(0, 8'hff);
    wait_cycles(5);
    #500 rst_n = 1'b1;
    wait_cycles(5);

    // whole words from their own writers, then both readers over the buffer
    current_test = "fill_readback";
    $display("test fill_readback: every word written whole by its own writer, then read by both readers");
    clear_figures();
    for (int word = 0; word < WORDS; word++) begin
      access_list steps;
      access_t    step;
      step.address = 11'(word);
      step.data = {$urandom, $urandom};
      step.mask = 2'b11;
      steps = plan[word[10:3] % WRITERS];
      steps.items.push_back(step);
    end
    wait_plans();
    wait_cycles(20);

    // the injected fault corrupts one reference word
    if (fault == "word") begin
      version_list versions;
      versions = history[1234];
      versions.items[versions.items.size() - 1].value[40] = !versions.items[versions.items.size() - 1].value[40];
    end
    for (int word = 0; word < WORDS; word++) begin
      access_t step;
      step.address = 11'(word);
      plan[DATA_READ].items.push_back(step);
      step.address = 11'(WORDS - 1 - word);
      plan[RESPONSE_READ].items.push_back(step);
    end
    wait_plans();
    drain();
    check(reads_checked == 2 * WORDS, $sformatf("%0d reads checked, expected %0d", reads_checked, 2 * WORDS));
    report_figures();
    finish_test("fill_readback");

    // all five ports on one bank in every cycle, each bank in turn
    current_test = "one_bank_saturated";
    $display("test one_bank_saturated: all five ports ask for one bank in every cycle");
    clear_figures();
    for (int bank = 0; bank < BANKS; bank++) begin
      set_traffic(100, 8'(1 << bank));
      wait_cycles(1000);
    end
    drain();
    report_figures();
    check(longest_wait >= service_limit, $sformatf("longest wait %0d cycles, the limit of %0d was never reached", longest_wait, service_limit));
    finish_test("one_bank_saturated");

    // random traffic over every bank
    current_test = "random_all_banks";
    $display("test random_all_banks: every port asks in 60%% of cycles, any bank, any mask");
    clear_figures();
    set_traffic(60, 8'hff);
    wait_cycles(20000);
    drain();
    report_figures();
    finish_test("random_all_banks");

    // both readers on the two banks of a pair in the same cycle
    current_test = "reader_pair";
    $display("test reader_pair: both readers take the two banks of one pair in every cycle, writers on the rest");
    clear_figures();
    for (int pair = 0; pair < BANKS / 2; pair++) begin
      set_traffic(70, 8'hff & ~(8'b11 << (2 * pair)));
      pair_mode = 1'b1;
      reader_pair = pair;
      wait_cycles(1000);
    end
    reader_pair = -1;
    drain();
    report_figures();
    $display("  %0d cycles with both readers returning from the two banks of a pair", pair_returns);
    check(pair_returns >= 3000, $sformatf("only %0d cycles with both readers returning from one pair", pair_returns));
    finish_test("reader_pair");

    // The target port reads a page at 8 bytes a tgt cycle, which is 2 words in
    // 3 core cycles, while both lanes write a word every other cycle.
    current_test = "page_read_rate";
    $display("test page_read_rate: the data reader runs through the buffer while both lanes write every other cycle");
    clear_figures();
    set_traffic(100, 8'hff);
    rate[RESPONSE_WRITE] = 0;
    rate[RESPONSE_READ] = 0;
    period[0] = 2;
    period[1] = 2;

    // the injected fault lets the data reader ask only every other cycle
    if (fault == "reader_rate") begin
      period[DATA_READ] = 2;
    end
    for (int port = 0; port < PORTS; port++) begin
      stream[port] = port == DATA_READ || port < 2 ? 0 : -1;
    end
    wait_cycles(3000);
    for (int port = 0; port < PORTS; port++) begin
      period[port] = 0;
      stream[port] = -1;
    end
    drain();
    report_figures();
    $display("  data reader took %0d words in 3000 cycles, the lanes %0d and %0d", taken[DATA_READ], taken[0], taken[1]);
    check(taken[DATA_READ] * 3 >= 3000 * 2, $sformatf("data reader took %0d words in 3000 cycles, below 2 in 3", taken[DATA_READ]));
    finish_test("page_read_rate");

    // core resets in the middle of heavy traffic
    current_test = "reset_traffic";
    $display("test reset_traffic: %0d core resets of 3 to 8 cycles in heavy traffic", RESETS);
    clear_figures();
    for (int count = 0; count < RESETS; count++) begin
      if (count % 2 == 0) begin
        set_traffic(85, 8'hff);
        pair_mode = 1'b0;
      end else begin
        set_traffic(60, 8'hff);
        pair_mode = 1'b1;
      end
      reset_length = $urandom_range(3, 8);

      // The injected fault holds the reset for 2 cycles, one short of what
      // clears the wrappers' read flags. The response reader is kept idle,
      // so that a stale word reaches the data port and not the design's
      // one-return assertion.
      if (fault == "short_reset") begin
        rate[RESPONSE_READ] = 0;
        pair_mode = 1'b0;
        reset_length = 2;
      end
      wait_cycles($urandom_range(3, 40));
      core_reset(reset_length);
      if ((count + 1) % 50 == 0) begin
        $display("  %0d resets done", count + 1);
      end
    end
    set_traffic(60, 8'hff);
    pair_mode = 1'b0;
    wait_cycles(200);
    drain();
    report_figures();
    $display("  %0d resets, %0d with reads of both readers in flight, %0d reads dropped, %0d writes cancelled",
             resets_done, resets_with_both_reads, reads_voided, writes_cancelled);
    $display("  %0d requests in the first cycle after a reset, %0d taken in that cycle", first_requests, first_accepted);
    check(first_requests == PORTS * RESETS, $sformatf("%0d requests in the first cycles after reset", first_requests));
    finish_test("reset_traffic");

    // The data reader meets lane B at a bank in the same cycle, with lane A
    // one cycle behind, which held it at half rate on the RTL of release 1.0.
    // The first case is that phase; the others start the reader at every bank
    // and cycle offset against each order of the lanes.
    current_test = "page_read_phase";
    $display("test page_read_phase: the data reader starts at every bank and cycle offset against both lanes, from a core reset");
    clear_figures();
    ask_after_reset = 1'b0;
    for (int order = 0; order < 3; order++) begin
      int lane_a_delay;
      int lane_b_delay;
      lane_a_delay = order == 0 ? 1 : 0;
      lane_b_delay = order == 1 ? 1 : 0;
      phase_words_low = PHASE_CYCLES;
      phase_words_high = 0;
      phase_lane_low = PHASE_CYCLES;
      for (int reader_delay = 0; reader_delay < 2; reader_delay++) begin
        for (int reader_bank = 0; reader_bank < BANKS; reader_bank++) begin
          page_read_phase_case(lane_a_delay, lane_b_delay, reader_bank, reader_delay);
        end
      end
      $display("  lane A +%0d, lane B +%0d: data reader took %0d to %0d words in %0d cycles over 16 starts, each lane at least %0d",
               lane_a_delay, lane_b_delay, phase_words_low, phase_words_high, PHASE_CYCLES, phase_lane_low);
    end
    ask_after_reset = 1'b1;
    report_figures();
    finish_test("page_read_phase");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // stop a hung run
  initial begin
    #(longint'(CORE_PERIOD) * 200000);
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
