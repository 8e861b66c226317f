// Recovery unit top-level testbench

module rru_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIM_BITS = 368;
  localparam int EXPECT_BITS = 212;
  localparam int AHB_BITS = 160;
  localparam int MAX_VECTORS = 16384;
  localparam int MAX_ACCESSES = 1024;
  localparam int REPORT_LIMIT = 40;
  localparam int STALL_LIMIT = 20000;
  localparam int ACCESS_LIMIT = 400;
  localparam real FABRIC_PERIOD_NS = 2.5;

  localparam logic [3:0] OP_READ = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_FABRIC_RESET = 4'd2;
  localparam logic [3:0] OP_CUT_READ = 4'd3;
  localparam logic [3:0] OP_RESET_WRITE = 4'd4;
  localparam logic [3:0] OP_OTHER_READ = 4'd5;
  localparam logic [3:0] OP_OTHER_WRITE = 4'd6;

  logic         core_clk;
  logic         core_rst_n;
  logic         fabric_clk;
  logic         fabric_rst_n;

  logic [89:0]  rn_lkp_idx;
  logic [143:0] rn_lkp_tag;
  logic [11:0]  rn_lkp_share;
  logic         rn_alloc_valid;
  logic [6:0]   rn_alloc_group;
  logic [137:0] rn_alloc_rec;
  logic         rn_ready;
  logic [5:0]   rt_valid;
  logic [29:0]  rt_dst;
  logic [47:0]  rt_tag;
  logic [6:0]   rt_group;
  logic         rt_last;
  logic         rc_valid;
  logic [6:0]   rc_group;
  logic [2:0]   rc_slot;
  logic [5:0]   ft_valid;
  logic [47:0]  ft_tag;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         other_hsel = 1'b0;
  logic         other_slave_ready = 1'b0;
  logic         own_data = 1'b0;
  logic         other_data = 1'b0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  rru dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .rn_lkp_idx     (rn_lkp_idx),
    .rn_lkp_tag     (rn_lkp_tag),
    .rn_lkp_share   (rn_lkp_share),
    .rn_alloc_valid (rn_alloc_valid),
    .rn_alloc_group (rn_alloc_group),
    .rn_alloc_rec   (rn_alloc_rec),
    .rn_ready       (rn_ready),
    .rt_valid       (rt_valid),
    .rt_dst         (rt_dst),
    .rt_tag         (rt_tag),
    .rt_group       (rt_group),
    .rt_last        (rt_last),
    .rc_valid       (rc_valid),
    .rc_group       (rc_group),
    .rc_slot        (rc_slot),
    .ft_valid       (ft_valid),
    .ft_tag         (ft_tag),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // bus with one other slave
  // The slave of the data phase drives ahb_hready, and an idle bus is ready.
  assign ahb_hready = own_data ? ahb_hreadyout : (other_data ? other_slave_ready : 1'b1);

  always @(posedge fabric_clk) begin
    if (ahb_hready) begin
      own_data <= ahb_hsel & ahb_htrans[1];
      other_data <= other_hsel & ahb_htrans[1];
    end
  end

  logic [STIM_BITS-1:0]   stimulus [0:MAX_VECTORS];
  logic [EXPECT_BITS-1:0] expected [0:MAX_VECTORS];
  logic [EXPECT_BITS-1:0] care     [0:MAX_VECTORS];
  logic [AHB_BITS-1:0]    accesses [0:MAX_ACCESSES];

  string test_name;
  real   core_period_ns;
  int    vector_count;
  int    access_count;
  int    current_vector;
  int    accesses_done;
  int    core_cycle;
  int    errors;
  int    reported;
  bit    loaded;
  bit    fabric_finished;

  int    latency_start;
  int    latency_bound;
  bit    latency_active;
  bit    latency_full;
  int    latency_excess;
  int    latency_count;
  int    full_replay;

  // slave outputs outside its own data phases
  // A copy of the reset synchronizer gives the cycles in reset. With ahb_hready low in the
  // first cycle out, the slave answers ERROR in the two cycles after it, whoever waits.
  logic [1:0] fabric_sync = 2'b00;
  logic       was_in_reset = 1'b1;
  int         reset_error = 0;

  always @(posedge fabric_clk) begin
    if (fabric_sync[1] && !was_in_reset && reset_error == 0 && !own_data &&
        (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail($sformatf("AHB access %0d: ahb_hreadyout %b and ahb_hresp %b outside a data phase %s",
                     accesses_done, ahb_hreadyout, ahb_hresp, "of the slave"));
    end
    if (was_in_reset && fabric_sync[1]) begin
      reset_error <= ahb_hready ? 0 : 2;
    end else if (reset_error > 0) begin
      reset_error <= reset_error - 1;
    end
    was_in_reset <= !fabric_sync[1];
    fabric_sync <= {fabric_sync[0], fabric_rst_n};
  end

  // clocks
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.176;
    end
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  // failure report
  function automatic void fail(input string message);
    errors++;
    if (reported < REPORT_LIMIT) begin
      $display("MISMATCH %s", message);
      reported++;
    end
  endfunction

  // core inputs of one vector
  task automatic drive_core(input logic [STIM_BITS-1:0] word);
    rn_lkp_idx     = word[89:0];
    rn_alloc_valid = word[90];
    rn_alloc_group = word[97:91];
    rn_alloc_rec   = word[235:98];
    rt_valid       = word[241:236];
    rt_dst         = word[271:242];
    rt_tag         = word[319:272];
    rt_group       = word[326:320];
    rt_last        = word[327];
    rc_valid       = word[328];
    rc_group       = word[335:329];
    rc_slot        = word[338:336];
    core_rst_n     = word[339];
  endtask

  // compare every core output the case defines
  task automatic check_core(input int vector);
    logic [EXPECT_BITS-1:0] seen;
    logic [EXPECT_BITS-1:0] differ;
    seen = {1'b0, ft_tag, ft_valid, rn_ready, rn_lkp_share, rn_lkp_tag};
    differ = (seen ^ expected[vector]) & care[vector];
    if (differ == '0) begin
      return;
    end
    for (int i = 0; i < 18; i++) begin
      if (differ[8*i +: 8] != '0) begin
        fail($sformatf("cycle %0d vector %0d rn_lkp_tag[%0d] got %02h expected %02h",
                       core_cycle, vector, i, seen[8*i +: 8], expected[vector][8*i +: 8]));
      end
    end
    if (differ[155:144] != '0) begin
      fail($sformatf("cycle %0d vector %0d rn_lkp_share got %03h expected %03h",
                     core_cycle, vector, seen[155:144], expected[vector][155:144]));
    end
    if (differ[156]) begin
      fail($sformatf("cycle %0d vector %0d rn_ready got %0b expected %0b",
                     core_cycle, vector, seen[156], expected[vector][156]));
    end
    if (differ[162:157] != '0) begin
      fail($sformatf("cycle %0d vector %0d ft_valid got %02h expected %02h",
                     core_cycle, vector, seen[162:157], expected[vector][162:157]));
    end
    if (differ[210:163] != '0) begin
      fail($sformatf("cycle %0d vector %0d ft_tag got %012h expected %012h",
                     core_cycle, vector, seen[210:163], expected[vector][210:163]));
    end
  endtask

  // recovery latency from the request to rn_ready
  task automatic measure_latency(input logic [STIM_BITS-1:0] word, input bit first_pass);
    int latency;
    if (latency_active && rn_ready) begin
      latency = core_cycle - latency_start;
      latency_active = 1'b0;
      latency_count++;
      if (latency - latency_bound > latency_excess) begin
        latency_excess = latency - latency_bound;
      end
      if (latency_full) begin
        full_replay = latency - 3;
      end
    end
    if (first_pass && word[356]) begin
      if (latency_active) begin
        fail($sformatf("cycle %0d recovery from cycle %0d never raised rn_ready",
                       core_cycle, latency_start));
      end
      latency_active = 1'b1;
      latency_start = core_cycle;
      latency_bound = int'(word[363:357]);
      latency_full = word[364];
    end
  endtask

  // core side
  initial begin
    int vector;
    int stall;
    bit first_pass;
    logic [15:0] wait_count;

    core_rst_n = 1'b0;
    rn_lkp_idx = '0;
    rn_alloc_valid = 1'b0;
    rn_alloc_group = '0;
    rn_alloc_rec = '0;
    rt_valid = '0;
    rt_dst = '0;
    rt_tag = '0;
    rt_group = '0;
    rt_last = 1'b0;
    rc_valid = 1'b0;
    rc_group = '0;
    rc_slot = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    reported = 0;
    core_cycle = 0;
    current_vector = 0;
    latency_active = 1'b0;
    latency_excess = -1000;
    latency_count = 0;
    full_replay = -1;
    loaded = 1'b0;

    // load the case
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME");
      $finish;
    end
    stimulus[0] = '0;
    $readmemh({"tests/cases/", test_name, ".stim"}, stimulus);
    $readmemh({"tests/cases/", test_name, ".exp"}, expected);
    $readmemh({"tests/cases/", test_name, ".mask"}, care);
    $readmemh({"tests/cases/", test_name, ".ahb"}, accesses);
    vector_count = int'(stimulus[0][31:0]);
    access_count = int'(stimulus[0][47:32]);
    if (vector_count <= 0 || vector_count > MAX_VECTORS || access_count > MAX_ACCESSES) begin
      $display("BENCH FAIL: case %s not found or malformed", test_name);
      $finish;
    end
    $display("case %s: %0d core cycles, %0d AHB accesses, core_clk %0.3f ns",
             test_name, vector_count, access_count, core_period_ns);
    loaded = 1'b1;

    // apply every vector, holding one while its accesses run
    vector = 1;
    stall = 0;
    first_pass = 1'b1;
    while (vector <= vector_count) begin
      @(negedge core_clk);
      core_cycle++;
      check_core(vector);
      drive_core(stimulus[vector]);
      measure_latency(stimulus[vector], first_pass);
      current_vector = vector;
      wait_count = stimulus[vector][355:340];
      if (accesses_done >= int'(wait_count)) begin
        vector++;
        stall = 0;
        first_pass = 1'b1;
        if (vector % 500 == 0) begin
          $display("progress: vector %0d of %0d, cycle %0d, %0d mismatches",
                   vector, vector_count, core_cycle, errors);
        end
      end else begin
        stall++;
        first_pass = 1'b0;
        if (stall > STALL_LIMIT) begin
          fail($sformatf("watchdog: vector %0d waited %0d cycles for AHB access %0d",
                         vector, stall, accesses_done));
          finish_run();
        end
      end
    end

    // let the fabric side finish
    stall = 0;
    while (!fabric_finished) begin
      @(negedge core_clk);
      core_cycle++;
      stall++;
      if (stall > STALL_LIMIT) begin
        fail($sformatf("watchdog: AHB access %0d of %0d never finished", accesses_done,
                       access_count));
        break;
      end
    end
    finish_run();
  end

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_cycle);
    if (latency_count > 0) begin
      $display("FIGURE latency_excess_cycles %0d", latency_excess);
      $display("recoveries measured: %0d", latency_count);
    end
    if (full_replay >= 0) begin
      $display("FIGURE full_replay_cycles %0d", full_replay);
    end
    $display("%0d mismatches over %0d core cycles and %0d AHB accesses", errors, core_cycle,
             accesses_done);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // bus idle with junk on the unused fields
  task automatic bus_idle();
    ahb_hsel = 1'b0;
    other_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'($urandom);
    ahb_hwdata = $urandom;
  endtask

  // one AHB-Lite transfer, from a falling edge of fabric_clk
  task automatic transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] data, output logic [31:0] read_data,
                          output logic response, output int wait_states,
                          output bit error_first, output bit timed_out);
    int guard;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    timed_out = 1'b0;

    // address phase
    guard = 0;
    while (ahb_hready !== 1'b1 || ahb_hreadyout !== 1'b1) begin
      @(negedge fabric_clk);
      guard++;
      if (guard > ACCESS_LIMIT) begin
        timed_out = 1'b1;
        bus_idle();
        return;
      end
    end
    @(negedge fabric_clk);
    data_phase(write, data, read_data, response, wait_states, error_first, timed_out);
  endtask

  // data phase of a transfer, from the falling edge after its address phase
  task automatic data_phase(input bit write, input logic [31:0] data,
                            output logic [31:0] read_data, output logic response,
                            output int wait_states, output bit error_first,
                            output bit timed_out);
    logic last_response;
    timed_out = 1'b0;
    bus_idle();
    ahb_hwdata = write ? data : $urandom;
    wait_states = 0;
    last_response = 1'b0;
    while (ahb_hreadyout !== 1'b1) begin
      last_response = ahb_hresp;
      @(negedge fabric_clk);
      wait_states++;
      if (wait_states > ACCESS_LIMIT) begin
        timed_out = 1'b1;
        bus_idle();
        return;
      end
    end
    read_data = ahb_hrdata;
    response = ahb_hresp;
    error_first = (wait_states > 0) && last_response;
    @(negedge fabric_clk);
    bus_idle();
  endtask

  // fabric reset pulse, from a falling edge of fabric_clk
  task automatic fabric_reset(input int cycles, input int index);
    fabric_rst_n = 1'b0;
    bus_idle();
    repeat (cycles) @(negedge fabric_clk);
    if (cycles >= 3 && ahb_hreadyout !== 1'b0) begin
      fail($sformatf("AHB access %0d: ahb_hreadyout high in fabric reset", index));
    end
    fabric_rst_n = 1'b1;
  endtask

  // A read of the slave, the other slave's transfer addressed in its data phase, and a second
  // transfer of the slave addressed while the other one waits. The other slave inserts
  // 'cycles' wait states, or with 'pulse' > 0 the slave is reset in the other's data
  // phase and the other ends its wait 'cycles' after the reset pin rises.
  task automatic behind_other(input int index, input bit write, input logic [11:0] address,
                              input logic [31:0] data, input logic [31:0] expect_data,
                              input logic [31:0] expect_mask, input logic expect_error,
                              input int pulse, input int cycles);
    logic [31:0] read_data;
    logic        response;
    int          wait_states;
    bit          error_first;
    bit          timed_out;
    int          guard;

    // read before
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    guard = 0;
    while (ahb_hready !== 1'b1 || ahb_hreadyout !== 1'b1) begin
      @(negedge fabric_clk);
      if (++guard > ACCESS_LIMIT) begin
        fail($sformatf("AHB access %0d: the read before the other slave timed out", index));
        bus_idle();
        return;
      end
    end
    @(negedge fabric_clk);

    // the other slave's address phase in the read's data phase
    ahb_hsel = 1'b0;
    other_hsel = 1'b1;
    ahb_haddr = 12'($urandom);
    ahb_hwrite = 1'($urandom);
    other_slave_ready = pulse == 0 && cycles == 0;
    guard = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fabric_clk);
      if (++guard > ACCESS_LIMIT) begin
        fail($sformatf("AHB access %0d: the read before the other slave timed out", index));
        bus_idle();
        return;
      end
    end
    if (ahb_hresp !== 1'b0) begin
      fail($sformatf("AHB access %0d: ERROR for the read before the other slave", index));
    end else if (((ahb_hrdata ^ expect_data) & expect_mask) != '0) begin
      fail($sformatf("AHB access %0d read %03h before the other slave: got %08h expected %08h",
                     index, address, ahb_hrdata, expect_data));
    end
    @(negedge fabric_clk);

    // the slave's next transfer, held while the other slave waits
    other_hsel = 1'b0;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_hwrite = write;
    if (pulse == 0) begin
      repeat (cycles) @(negedge fabric_clk);
    end else begin
      fabric_rst_n = 1'b0;
      repeat (pulse) @(negedge fabric_clk);
      fabric_rst_n = 1'b1;
      repeat (cycles) @(negedge fabric_clk);
    end
    other_slave_ready = 1'b1;
    @(negedge fabric_clk);
    other_slave_ready = 1'b0;

    data_phase(write, data, read_data, response, wait_states, error_first, timed_out);
    if (timed_out) begin
      fail($sformatf("AHB access %0d: the transfer after the other slave timed out", index));
    end else if (response !== expect_error) begin
      fail($sformatf("AHB access %0d %s %03h after the other slave: response %0b expected %0b",
                     index, write ? "write" : "read", address, response, expect_error));
    end else if (response && !error_first) begin
      fail($sformatf("AHB access %0d: ERROR without its first cycle", index));
    end else if (!response && !write && ((read_data ^ expect_data) & expect_mask) != '0) begin
      fail($sformatf("AHB access %0d read %03h after the other slave: got %08h expected %08h",
                     index, address, read_data, expect_data));
    end
  endtask

  // fabric side
  initial begin
    logic [AHB_BITS-1:0] entry;
    logic [3:0]  op;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    logic [31:0] expect_data;
    logic [31:0] expect_mask;
    logic        expect_error;
    logic [31:0] read_data;
    logic        response;
    int          wait_states;
    bit          error_first;
    bit          timed_out;
    int          trigger;

    fabric_finished = 1'b0;
    accesses_done = 0;
    fabric_rst_n = 1'b0;
    bus_idle();
    repeat (6) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    wait (loaded);

    for (int index = 0; index < access_count; index++) begin
      entry = accesses[index];
      trigger = int'(entry[31:0]);
      op = entry[35:32];
      size = entry[39:37];
      address = entry[51:40];
      data = entry[83:52];
      expect_data = entry[115:84];
      expect_mask = entry[147:116];
      expect_error = entry[148];
      if (!entry[36]) begin
        while (current_vector < trigger) @(negedge fabric_clk);
        @(negedge fabric_clk);
      end else if (op == OP_READ || op == OP_WRITE) begin
        repeat (int'(entry[155:152])) @(negedge fabric_clk);
      end

      case (op)
        OP_READ, OP_WRITE: begin
          transfer(op == OP_WRITE, address, size, data, read_data, response, wait_states,
                   error_first, timed_out);
          if (timed_out) begin
            fail($sformatf("AHB access %0d to %03h timed out", index, address));
          end else begin
            if (response !== expect_error) begin
              fail($sformatf("AHB access %0d %s %03h size %0d: response %0b expected %0b",
                             index, op == OP_WRITE ? "write" : "read", address, size,
                             response, expect_error));
            end else if (response && !error_first) begin
              fail($sformatf("AHB access %0d: ERROR without its first cycle", index));
            end
            if (!response && ((read_data ^ expect_data) & expect_mask) != '0) begin
              fail($sformatf("AHB access %0d read %03h: got %08h expected %08h mask %08h",
                             index, address, read_data, expect_data, expect_mask));
            end
            if (entry[150] && wait_states != 0) begin
              fail($sformatf("AHB access %0d read %03h: %0d wait states, expected none",
                             index, address, wait_states));
            end
          end
        end
        OP_FABRIC_RESET: begin
          fabric_reset(int'(entry[155:152]), index);
        end
        OP_RESET_WRITE: begin
          fabric_reset(int'(entry[155:152]), index);
          repeat (int'(entry[159:156])) @(negedge fabric_clk);
          ahb_hsel = 1'b1;
          ahb_htrans = 2'b10;
          ahb_haddr = address;
          ahb_hwrite = 1'b1;
          ahb_hsize = 3'd2;
          @(negedge fabric_clk);
          data_phase(1'b1, data, read_data, response, wait_states, error_first, timed_out);
          if (timed_out) begin
            fail($sformatf("AHB access %0d: write after reset timed out", index));
          end else if (response !== expect_error) begin
            fail($sformatf("AHB access %0d: write %0d cycles after reset: response %0b expected %0b",
                           index, int'(entry[159:156]), response, expect_error));
          end else if (response && !error_first) begin
            fail($sformatf("AHB access %0d: ERROR without its first cycle", index));
          end
        end
        OP_CUT_READ: begin
          ahb_hsel = 1'b1;
          ahb_htrans = 2'b10;
          ahb_haddr = address;
          ahb_hwrite = 1'b0;
          ahb_hsize = 3'd2;
          repeat (int'(entry[155:152])) @(negedge fabric_clk);
          fabric_reset(int'(entry[159:156]), index);
        end
        OP_OTHER_READ, OP_OTHER_WRITE: begin
          behind_other(index, op == OP_OTHER_WRITE, address, data, expect_data, expect_mask,
                       expect_error, int'(entry[155:152]), int'(entry[159:156]));
        end
        default: begin
          fail($sformatf("AHB access %0d has unknown kind %0d", index, op));
        end
      endcase
      accesses_done = index + 1;
    end
    fabric_finished = 1'b1;
  end

endmodule
