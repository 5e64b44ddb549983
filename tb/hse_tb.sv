`timescale 1ns/1ps

module hse_tb;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] ERROR_ADDRESS = 12'h00c;
  localparam logic [11:0] WORK_COUNT_ADDRESS = 12'h010;
  localparam logic [11:0] STAMP_COUNT_ADDRESS = 12'h014;
  localparam logic [11:0] NODE_COUNT_ADDRESS = 12'h018;
  localparam logic [11:0] HOLD_COUNT_ADDRESS = 12'h01c;
  localparam logic [31:0] ID_VALUE = 32'h4853_4501;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;

  localparam int CYCLE_LIMIT = 200000;
  localparam int PHASE_LIMIT = 60000;
  localparam int AXI_LIMIT = 64;
  localparam int CORE_REOPEN = 12;
  localparam int AXI_REOPEN = 6;

  logic         clk;
  logic         rst_n;
  logic         axi_phase;
  logic         axi_rst_n;
  logic         rec_valid;
  logic         rec_ready;
  logic [319:0] rec_data;
  logic         work_valid;
  logic         work_ready;
  logic [31:0]  work_data;
  logic [7:0]   stamp_valid;
  logic [7:0]   stamp_ready;
  logic [575:0] stamp_data;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  hse dut (.*);

  string test;
  real   period_ns;
  int    cycle;
  int    errors;
  logic  run;
  int    run_phase;
  int    item_limit;
  logic  gaps;
  int    ready_mode;
  bit    intake_off;
  bit    order_flag;
  bit    background_on;
  bit    background_running;
  int    background_in_core_reset;
  int    background_late_checks;
  int    axi_reset_age;
  bit    axi_judging;
  int    core_reset_clocks;
  int    core_released;
  int    axi_released;
  logic [40:0] axi_outputs_before;
  logic  response_waiting;
  logic  data_waiting;
  logic [1:0]  response_held;
  logic [33:0] data_held;
  int    record_stall;
  int    record_stall_most;

  int setup_errors;
  int records_accepted;
  int lead_most;
  logic phase_done;
  int items_accepted;
  int stamps_accepted;
  int nodes_expected;
  int hold_clocks;
  int order_drops;
  int first_item_cycle;
  int last_stamp_cycle;
  int link_errors;

  hse_tb_setup setup (
    .clk(clk),
    .run(run),
    .phase(run_phase),
    .item_limit(item_limit),
    .gaps(gaps),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .work_valid(work_valid),
    .work_ready(work_ready),
    .work_data(work_data),
    .records_accepted(records_accepted),
    .lead_most(lead_most),
    .errors(setup_errors)
  );

  hse_tb_links links (
    .clk(clk),
    .rst_n(rst_n),
    .phase(run_phase),
    .cycle(cycle),
    .ready_mode(ready_mode),
    .rec_ready(rec_ready),
    .work_valid(work_valid),
    .work_ready(work_ready),
    .work_data(work_data),
    .stamp_valid(stamp_valid),
    .stamp_ready(stamp_ready),
    .stamp_data(stamp_data),
    .phase_done(phase_done),
    .items_accepted(items_accepted),
    .stamps_accepted(stamps_accepted),
    .nodes_expected(nodes_expected),
    .hold_clocks(hold_clocks),
    .order_drops(order_drops),
    .first_item_cycle(first_item_cycle),
    .last_stamp_cycle(last_stamp_cycle),
    .errors(link_errors)
  );

  // core clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = !clk;
    end
  end

  // the chip's divider for the fabric clock
  always @(posedge clk) begin
    axi_phase <= !axi_phase;
    cycle <= cycle + 1;
  end

  // watchdog and error limit
  always @(posedge clk) begin
    if (cycle >= CYCLE_LIMIT) begin
      fail("watchdog");
      finish_run();
    end
    if (errors + setup_errors + link_errors > 40) begin
      finish_run();
    end
  end

  // AXI4-Lite ports closed during the AXI4-Lite reset; nothing is judged before that reset has acted.
  // The enable flop of the axi_clk gate has no reset, so axi_clk follows the fabric clock only from the
  // second core edge on, once that flop has sampled axi_phase (Kimono-HSE specification, section
  // Clocks): fabric edges of this reset's age count from there
  always @(posedge clk) begin
    if (axi_phase && cycle >= 1) begin
      axi_reset_age <= axi_rst_n ? 0 : axi_reset_age + 1;
      if (!axi_rst_n && axi_reset_age + 1 >= 4) begin
        axi_judging <= 1'b1;
        if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid) begin
          fail($sformatf("AXI4-Lite reset clock %0d: awready %b wready %b bvalid %b arready %b rvalid %b",
                         axi_reset_age + 1, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                         s_axi_rvalid));
        end
      end
    end
  end

  // AXI4-Lite outputs move only after fabric edges
  always @(posedge clk) begin
    logic [40:0] axi_outputs;
    axi_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                   s_axi_rdata, s_axi_rresp};
    if (axi_judging && axi_phase && axi_outputs != axi_outputs_before) begin
      fail($sformatf("AXI4-Lite outputs %h changed to %h between fabric edges", axi_outputs_before,
                     axi_outputs));
    end
    axi_outputs_before <= axi_outputs;
  end

  // a response, once valid, holds until it is taken
  always @(posedge clk) begin
    if (axi_phase) begin
      if (axi_judging && axi_rst_n && response_waiting
          && !(s_axi_bvalid && s_axi_bresp == response_held)) begin
        fail("write response withdrawn or changed before it was taken");
      end
      if (axi_judging && axi_rst_n && data_waiting
          && !(s_axi_rvalid && {s_axi_rdata, s_axi_rresp} == data_held)) begin
        fail("read data withdrawn or changed before it was taken");
      end
      response_waiting <= axi_rst_n && s_axi_bvalid && !s_axi_bready;
      response_held <= s_axi_bresp;
      data_waiting <= axi_rst_n && s_axi_rvalid && !s_axi_rready;
      data_held <= {s_axi_rdata, s_axi_rresp};
    end
  end

  // ports reopen exactly at r12 after a core reset and at q6 after an AXI4-Lite reset. An edge samples
  // what the block drove after the edge before, so a port open from r12 is first seen open at r13.
  always @(posedge clk) begin
    core_reset_clocks <= rst_n ? 0 : core_reset_clocks + 1;
    core_released <= rst_n ? core_released + 1 : 0;
    if (rst_n && core_released < CORE_REOPEN && (rec_ready || work_ready || stamp_valid != 0)) begin
      fail($sformatf("after r%0d: rec_ready %b work_ready %b stamp_valid %b, core ports not yet open",
                     core_released, rec_ready, work_ready, stamp_valid));
    end
    if (rst_n && core_released == CORE_REOPEN && !intake_off && !(rec_ready && work_ready)) begin
      fail($sformatf("after r%0d: rec_ready %b work_ready %b, the setup links did not reopen", core_released,
                     rec_ready, work_ready));
    end
  end

  always @(posedge clk) begin
    if (axi_phase) begin
      axi_released <= axi_rst_n ? axi_released + 1 : 0;
      if (axi_rst_n && axi_released < AXI_REOPEN
          && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid)) begin
        fail($sformatf("after q%0d: awready %b wready %b bvalid %b arready %b rvalid %b, port not yet open",
                       axi_released, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
      end
      if (axi_rst_n && axi_released == AXI_REOPEN && !(s_axi_awready && s_axi_wready && s_axi_arready)) begin
        fail($sformatf("after q%0d: awready %b wready %b arready %b, the AXI4-Lite port did not reopen",
                       axi_released, s_axi_awready, s_axi_wready, s_axi_arready));
      end
    end
  end

  // intake held while INTAKE_EN is 0
  always @(posedge clk) begin
    if (intake_off && (rec_ready || work_ready)) begin
      fail($sformatf("rec_ready %b work_ready %b with INTAKE_EN at 0", rec_ready, work_ready));
    end
  end

  // longest record stall
  always @(posedge clk) begin
    if (rec_valid && !rec_ready && rst_n) begin
      record_stall <= record_stall + 1;
      if (record_stall + 1 > record_stall_most) begin
        record_stall_most <= record_stall + 1;
      end
    end else begin
      record_stall <= 0;
    end
  end

  task automatic fail(input string message);
    $display("error: cycle %0d: %s", cycle, message);
    errors++;
  endtask

  task automatic finish_run();
    $finish;
  endtask

  // the verdict comes last, after any error printed in the final time step
  final begin
    int total;
    total = errors + setup_errors + link_errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", total);
    end
  end

  // the sequences below act on falling edges, so the block samples what they drive at the next rising edge
  task automatic clocks(input int count);
    repeat (count) @(negedge clk);
  endtask

  // stops on the falling edge before a rising edge of the fabric clock
  task automatic before_fabric_edge();
    do begin
      @(negedge clk);
    end while (!axi_phase);
  endtask

  // a quarter clock on, so that readys that follow valids have settled
  task automatic settle();
    #(period_ns / 4.0);
  endtask

  task automatic write_drop();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic read_drop();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // AXI4-Lite master on the fabric clock; done stays 0 when a reset cut the transfer. The address and
  // the data can each be held back by some fabric clocks.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input bit now,
                           output bit done, input logic [3:0] strobe = 4'hf, input int address_delay = 0,
                           input int data_delay = 0);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    int waited;
    if (!now) begin
      before_fabric_edge();
    end
    s_axi_awaddr = address;
    s_axi_awvalid = address_delay == 0;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = data_delay == 0;
    s_axi_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    done = 1'b0;
    waited = 0;
    forever begin
      settle();
      if (!axi_rst_n) begin
        write_drop();
        break;
      end
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      response_taken = s_axi_bvalid && s_axi_bready;
      if (response_taken) begin
        if (!(address_done && data_done)) begin
          fail($sformatf("write response to %h before its address and data", address));
        end
        if (s_axi_bresp != 2'b00) begin
          fail($sformatf("write to %h answered %b", address, s_axi_bresp));
        end
      end

      // the fabric edge takes the transfers sampled above
      @(negedge clk);
      waited++;
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end else if (!address_done && waited == address_delay) begin
        s_axi_awvalid = 1'b1;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end else if (!data_done && waited == data_delay) begin
        s_axi_wvalid = 1'b1;
      end
      if (response_taken) begin
        s_axi_bready = 1'b0;
        done = 1'b1;
        break;
      end
      if (waited == AXI_LIMIT) begin
        fail($sformatf("write to %h timed out", address));
        write_drop();
        break;
      end
      before_fabric_edge();
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, input bit now,
                          output bit done);
    bit address_done;
    bit address_taken;
    bit data_taken;
    int waited;
    if (!now) begin
      before_fabric_edge();
    end
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    address_done = 1'b0;
    done = 1'b0;
    data = 'x;
    waited = 0;
    forever begin
      settle();
      if (!axi_rst_n) begin
        read_drop();
        break;
      end
      address_taken = s_axi_arvalid && s_axi_arready;
      data_taken = s_axi_rvalid && s_axi_rready;
      if (data_taken) begin
        if (!address_done) begin
          fail($sformatf("read data from %h before its address", address));
        end
        if (s_axi_rresp != 2'b00) begin
          fail($sformatf("read of %h answered %b", address, s_axi_rresp));
        end
        data = s_axi_rdata;
      end

      // the fabric edge takes the transfers sampled above
      @(negedge clk);
      if (address_taken) begin
        s_axi_arvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_taken) begin
        s_axi_rready = 1'b0;
        done = 1'b1;
        break;
      end
      waited++;
      if (waited == AXI_LIMIT) begin
        fail($sformatf("read of %h timed out", address));
        read_drop();
        break;
      end
      before_fabric_edge();
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hf, input int address_delay = 0,
                                input int data_delay = 0);
    bit done;
    axi_write(address, data, 1'b0, done, strobe, address_delay, data_delay);
    if (!done) begin
      fail($sformatf("write to %h did not finish", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value,
                                 input logic [31:0] mask, input bit now = 1'b0);
    logic [31:0] data;
    bit done;
    axi_read(address, data, now, done);
    if (!done) begin
      fail($sformatf("read of %h did not finish", address));
    end else if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, value, mask));
    end
  endtask

  // register traffic that goes on through a core or AXI4-Lite reset; from the sixteenth clock of a core
  // reset STATUS and the counters read 0
  task automatic axi_background();
    logic [11:0] addresses [4];
    logic [31:0] data;
    bit done;
    int turn;
    int reset_clocks;
    addresses = '{ID_ADDRESS, STATUS_ADDRESS, WORK_COUNT_ADDRESS, NODE_COUNT_ADDRESS};
    background_running = 1'b1;
    turn = 0;
    while (background_on) begin
      reset_clocks = core_reset_clocks;
      axi_read(addresses[turn % 4], data, 1'b0, done);
      if (done && turn % 4 == 0 && data !== ID_VALUE) begin
        fail($sformatf("ID reads %h", data));
      end
      if (done && turn % 4 != 0 && reset_clocks >= 15 && !rst_n) begin
        background_late_checks++;
        if (data !== 0) begin
          fail($sformatf("register %h reads %h late in the core reset", addresses[turn % 4], data));
        end
      end
      if (done && !rst_n) begin
        background_in_core_reset++;
      end
      turn++;
      if (!background_on) begin
        break;
      end
      axi_write(12'h100, 32'h1, 1'b0, done);
      if (done && !rst_n) begin
        background_in_core_reset++;
      end
    end
    background_running = 1'b0;
  endtask

  task automatic wait_phase(input int phase);
    int waited;
    waited = 0;
    while (!phase_done) begin
      clocks(1);
      waited++;
      if (waited == PHASE_LIMIT) begin
        fail($sformatf("phase %0d not finished: %0d items, %0d stamps accepted", phase, items_accepted,
                       stamps_accepted));
        finish_run();
      end
    end
  endtask

  // idle and counters at the end of a phase
  task automatic check_idle();
    logic [31:0] data;
    bit done;
    bit idle;
    ready_mode = READY_ALWAYS;
    idle = 1'b0;
    for (int attempt = 0; attempt < 40 && !idle; attempt++) begin
      axi_read(STATUS_ADDRESS, data, 1'b0, done);
      idle = done && data[0];
    end
    if (!idle) begin
      fail($sformatf("STATUS reads %h after the last stamp", data));
    end else if (data[15:8] != 0) begin
      fail($sformatf("STATUS reads %h: idle with busy lanes", data));
    end
    clocks(20);
    expect_register(WORK_COUNT_ADDRESS, items_accepted, '1);
    expect_register(STAMP_COUNT_ADDRESS, stamps_accepted, '1);
    expect_register(NODE_COUNT_ADDRESS, nodes_expected, '1);
    expect_register(HOLD_COUNT_ADDRESS, hold_clocks, '1);
    expect_register(ERROR_ADDRESS, {31'b0, order_flag}, '1);
    expect_register(ID_ADDRESS, ID_VALUE, '1);
  endtask

  // resets held for length core clocks, or on to a fabric edge when aligned; release_now tells
  // whether the next rising edge is one of the fabric clock
  task automatic resets(input bit core, input bit fabric, input int length, input int next_phase,
                        input bit aligned, output bit release_now);
    if (core) begin
      rst_n = 1'b0;
      run = 1'b0;
    end
    if (fabric) begin
      axi_rst_n = 1'b0;
      intake_off = 1'b0;
      order_flag = 1'b0;
    end
    clocks(3);
    if (core) begin
      run_phase = next_phase;
    end
    clocks(1);
    if (core) begin
      run = 1'b1;
    end
    clocks(length - 4);
    while (aligned && !axi_phase) begin
      clocks(1);
    end
    release_now = axi_phase;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  task automatic workload_test();
    real clocks_per_tile;
    ready_mode = READY_ALWAYS;
    wait_phase(0);
    clocks_per_tile = real'(last_stamp_cycle - first_item_cycle) / real'(items_accepted);
    $display("FIGURE clocks_per_tile %0.2f", clocks_per_tile);
    check_idle();
  endtask

  task automatic window_test();
    ready_mode = READY_ALWAYS;
    wait_phase(0);
    $display("window: longest record stall %0d clocks, records up to %0d ahead of the next item",
             record_stall_most, lead_most);
    if (record_stall_most < 100 || lead_most < 200) begin
      fail("the record window never filled");
    end
    check_idle();
  endtask

  // The items are held back after the two full tiles of each lane until the window has filled behind
  // the last of them, and let go while the lanes still work on those tiles. The first items then
  // arrive with every column empty and wait there, with the window full, for a lane slot: a record
  // taken beyond the window overwrites the row of one of them, and the stamps show it
  task automatic window_pause_test();
    int waited;
    ready_mode = READY_ALWAYS;
    item_limit = 16;
    waited = 0;
    while (!(records_accepted >= 256 && record_stall >= 20) && waited < PHASE_LIMIT) begin
      clocks(1);
      waited++;
    end
    $display("window_pause: items let go at cycle %0d, %0d records, %0d items, %0d stamps accepted",
             cycle, records_accepted, items_accepted, stamps_accepted);
    if (records_accepted != 256 || items_accepted != 16) begin
      fail("the window did not fill behind the full tiles while the items were held back");
    end
    if (stamps_accepted >= 16 * 256) begin
      fail("the full tiles were done before the items were let go");
    end
    item_limit = 1 << 30;
    wait_phase(0);
    check_idle();
  endtask

  task automatic reset_core_test();
    bit release_now;
    ready_mode = READY_RANDOM;
    gaps = 1'b1;
    background_on = 1'b1;
    fork
      axi_background();
    join_none
    while (stamps_accepted < 40) begin
      clocks(1);
    end
    clocks($urandom_range(7));
    $display("core reset at cycle %0d: %0d records, %0d items, %0d stamps accepted, valids %b %b",
             cycle, records_accepted, items_accepted, stamps_accepted, rec_valid, work_valid);
    resets(1'b1, 1'b0, 64, 1, 1'b0, release_now);
    wait_phase(1);
    background_on = 1'b0;
    wait (!background_running);
    if (background_in_core_reset == 0 || background_late_checks == 0) begin
      fail("no register access finished during the core reset");
    end
    check_idle();
  endtask

  task automatic reset_axi_test();
    bit release_now;
    ready_mode = READY_RANDOM;
    gaps = 1'b1;
    while (order_drops == 0) begin
      clocks(1);
    end
    clocks(40);
    order_flag = 1'b1;
    expect_register(ERROR_ADDRESS, 32'h1, '1);
    write_register(CTRL_ADDRESS, 32'h0);
    clocks(2);
    intake_off = 1'b1;
    clocks(30);
    expect_register(CTRL_ADDRESS, 32'h0, '1);
    background_on = 1'b1;
    fork
      axi_background();
    join_none
    clocks($urandom_range(30, 5));
    $display("AXI4-Lite reset at cycle %0d: %0d items, %0d stamps accepted", cycle, items_accepted,
             stamps_accepted);
    background_on = 1'b0;
    resets(1'b0, 1'b1, 20, 0, 1'b1, release_now);
    if (background_running) begin
      fail("register accesses still running at the end of the AXI4-Lite reset");
    end
    expect_register(CTRL_ADDRESS, 32'h1, '1, release_now);
    expect_register(ERROR_ADDRESS, 32'h0, '1);
    wait_phase(0);
    check_idle();
  endtask

  task automatic reset_both_test();
    bit release_now;
    bit done;
    logic [31:0] data;
    ready_mode = READY_RANDOM;
    gaps = 1'b1;
    for (int sweep = 0; sweep < 12; sweep++) begin
      wait_phase(sweep);
      check_idle();
      ready_mode = READY_RANDOM;

      // both resets fall in core clock 0 to 7 of a write, or 0 to 3 of a read
      before_fabric_edge();
      fork
        if (sweep < 8) begin
          axi_write(CTRL_ADDRESS, 32'h0, 1'b1, done);
        end else begin
          axi_read(ID_ADDRESS, data, 1'b1, done);
        end
      join_none
      clocks(sweep < 8 ? sweep : sweep - 8);
      resets(1'b1, 1'b1, 16, sweep + 1, 1'b0, release_now);
      expect_register(CTRL_ADDRESS, 32'h1, '1, release_now);
      expect_register(ERROR_ADDRESS, 32'h0, '1);
    end
    wait_phase(12);
    check_idle();
  endtask

  task automatic axi_test();
    int stamps_before;
    expect_register(ID_ADDRESS, ID_VALUE, '1, axi_phase);
    expect_register(CTRL_ADDRESS, 32'h1, '1);
    expect_register(ERROR_ADDRESS, 32'h0, '1);
    expect_register(STATUS_ADDRESS, 32'h1, 32'hff01);
    expect_register(WORK_COUNT_ADDRESS, 32'h0, '1);
    expect_register(STAMP_COUNT_ADDRESS, 32'h0, '1);
    expect_register(NODE_COUNT_ADDRESS, 32'h0, '1);
    expect_register(HOLD_COUNT_ADDRESS, 32'h0, '1);

    // read-only and unmapped addresses
    write_register(ID_ADDRESS, 32'hffff_ffff);
    expect_register(ID_ADDRESS, ID_VALUE, '1);
    write_register(WORK_COUNT_ADDRESS, 32'h1234_5678);
    expect_register(WORK_COUNT_ADDRESS, 32'h0, '1);
    write_register(12'h100, 32'h1234_5678);
    expect_register(12'h100, 32'h0, '1);
    expect_register(12'h020, 32'h0, '1);
    expect_register(12'hffc, 32'h0, '1);
    expect_register(12'h003, ID_VALUE, '1);
    expect_register(12'h006, 32'h1, '1);

    // strobes, address and data apart, and a read beside a write
    write_register(CTRL_ADDRESS, 32'h0, 4'b1110);
    expect_register(CTRL_ADDRESS, 32'h1, '1);
    write_register(CTRL_ADDRESS, 32'h0, 4'hf, 0, 2);
    expect_register(CTRL_ADDRESS, 32'h0, '1);
    write_register(CTRL_ADDRESS, 32'h1, 4'hf, 3, 0);
    expect_register(CTRL_ADDRESS, 32'h1, '1);
    fork
      write_register(CTRL_ADDRESS, 32'h0);
      expect_register(ID_ADDRESS, ID_VALUE, '1);
    join
    expect_register(CTRL_ADDRESS, 32'h0, '1);
    write_register(CTRL_ADDRESS, 32'h1);

    // one item busy in lane 5
    ready_mode = READY_RANDOM;
    item_limit = 1;
    run = 1'b1;
    while (items_accepted == 0) begin
      clocks(1);
    end
    clocks(30);
    expect_register(STATUS_ADDRESS, 32'h2000, 32'hff01);
    expect_register(WORK_COUNT_ADDRESS, 32'h1, '1);

    // intake off while work goes on
    write_register(CTRL_ADDRESS, 32'h0);
    clocks(2);
    intake_off = 1'b1;
    item_limit = 1 << 30;
    stamps_before = stamps_accepted;
    clocks(60);
    expect_register(CTRL_ADDRESS, 32'h0, '1);
    if (stamps_accepted == stamps_before) begin
      fail("no stamp while INTAKE_EN was 0");
    end
    intake_off = 1'b0;
    write_register(CTRL_ADDRESS, 32'h1);

    // order error, cleared by writing one
    while (order_drops == 0) begin
      clocks(1);
    end
    clocks(40);
    expect_register(ERROR_ADDRESS, 32'h1, '1);
    write_register(ERROR_ADDRESS, 32'h0);
    expect_register(ERROR_ADDRESS, 32'h1, '1);
    write_register(ERROR_ADDRESS, 32'h1, 4'b1110);
    expect_register(ERROR_ADDRESS, 32'h1, '1);
    write_register(ERROR_ADDRESS, 32'h1);
    expect_register(ERROR_ADDRESS, 32'h0, '1);

    wait_phase(0);
    check_idle();
  endtask

  initial begin
    int seed;
    int phase;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("phase=%d", phase)) begin
      phase = 0;
    end
    axi_phase = phase[0];
    cycle = 0;
    errors = 0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    run = 1'b0;
    run_phase = 0;
    item_limit = 1 << 30;
    gaps = 1'b0;
    ready_mode = READY_ALWAYS;
    intake_off = 1'b0;
    order_flag = 1'b0;
    background_on = 1'b0;
    background_running = 1'b0;
    background_in_core_reset = 0;
    background_late_checks = 0;
    axi_reset_age = 0;
    axi_judging = 1'b0;
    core_reset_clocks = 0;
    core_released = 0;
    axi_released = 0;
    axi_outputs_before = '0;
    response_waiting = 1'b0;
    data_waiting = 1'b0;
    response_held = '0;
    data_held = '0;
    record_stall = 0;
    record_stall_most = 0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // both resets from the first clock, at their minimum length in reset_both
    clocks(test == "reset_both" ? 16 : 20);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    run = test != "axi";

    if (test == "workload") begin
      workload_test();
    end else if (test == "random" || test == "same_tile") begin
      ready_mode = READY_RANDOM;
      gaps = 1'b1;
      wait_phase(0);
      check_idle();
    end else if (test == "backpressure") begin
      ready_mode = READY_BURSTS;
      wait_phase(0);
      check_idle();
    end else if (test == "window") begin
      window_test();
    end else if (test == "window_pause") begin
      window_pause_test();
    end else if (test == "reset_core") begin
      reset_core_test();
    end else if (test == "reset_axi") begin
      reset_axi_test();
    end else if (test == "reset_both") begin
      reset_both_test();
    end else if (test == "axi") begin
      axi_test();
    end else begin
      fail({"unknown test ", test});
    end

    // nothing more may arrive
    clocks(100);
    finish_run();
  end

endmodule
