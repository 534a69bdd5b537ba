`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_PERIOD_NS = 0.800;
  localparam real MGMT_PERIOD_NS = 10.0;

  // A reset reaches the partitions through a synchronizer and one distribution stage, and a
  // result pipeline may take a full lookup latency to flush, so checks start that long after it.
  localparam int CORE_SETTLE_CYCLES = 8;
  localparam int MGMT_SETTLE_CYCLES = 3;

  // res_valid takes no reset, so after power-up it is known from cycle 9 of the reset on. With rst_n
  // low from the start the synchronizer resets at edge 1 and the partitions see it at edge 2, so
  // cycle 9 ends at edge 12. A later core reset leaves it known throughout.
  localparam int RESULT_FIRST_SAMPLE = 12;

  localparam int CLEAR_LIMIT_CYCLES = 400;
  localparam int TRAFFIC_CYCLES = 300;
  localparam int ACK_LIMIT_CYCLES = 200;
  localparam int REPORT_LIMIT = 20;

  // REGISTER ADDRESSES
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
  localparam logic [15:0] ADDRESS_KEY_LOW = 16'h0002;
  localparam logic [15:0] ADDRESS_KEY_HIGH = 16'h0003;
  localparam logic [15:0] ADDRESS_ENTRY = 16'h0004;
  localparam logic [15:0] ADDRESS_COMMAND = 16'h0005;
  localparam logic [15:0] ADDRESS_PIPE_COUNT = 16'h0010;
  localparam logic [15:0] ADDRESS_LEARN_COUNT = 16'h0020;
  localparam logic [15:0] ADDRESS_UNMAPPED = 16'h0100;

  // CLOCKS
  logic clk = 1'b0;
  logic clk_mgmt = 1'b0;

  initial forever #(CORE_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #1.3;
    forever #(MGMT_PERIOD_NS / 2.0) clk_mgmt = ~clk_mgmt;
  end

  // PORTS
  logic        rst_n = 1'b0;
  logic        rst_mgmt_n = 1'b0;
  logic [3:0]  lkp_valid;
  logic [3:0]  lkp_learn;
  logic [47:0] lkp_mac [4];
  logic [9:0]  lkp_fid [4];
  logic [8:0]  lkp_port [4];
  logic [3:0]  lkp_ready;
  logic [3:0]  res_valid;
  logic [3:0]  res_hit;
  logic [8:0]  res_dest [4];
  logic [3:0]  res_static;
  logic [3:0]  res_move;
  logic [3:0]  res_learn;
  logic [3:0]  res_error;
  logic        mgmt_req;
  logic        mgmt_write;
  logic [15:0] mgmt_addr;
  logic [31:0] mgmt_wdata;
  logic        mgmt_ack;
  logic [31:0] mgmt_rdata;
  logic        mgmt_error;
  logic [17:0] scan_out;

  // Functional mode throughout; the chain inputs are free while the enable is low.
  logic        scan_en = 1'b0;
  logic [17:0] scan_in = 'x;

  fdb_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .clk_mgmt         (clk_mgmt),
    .rst_mgmt_n       (rst_mgmt_n),
    .pipe0_lkp_valid  (lkp_valid[0]),
    .pipe0_lkp_learn  (lkp_learn[0]),
    .pipe0_lkp_mac    (lkp_mac[0]),
    .pipe0_lkp_fid    (lkp_fid[0]),
    .pipe0_lkp_port   (lkp_port[0]),
    .pipe0_lkp_ready  (lkp_ready[0]),
    .pipe0_res_valid  (res_valid[0]),
    .pipe0_res_hit    (res_hit[0]),
    .pipe0_res_dest   (res_dest[0]),
    .pipe0_res_static (res_static[0]),
    .pipe0_res_move   (res_move[0]),
    .pipe0_res_learn  (res_learn[0]),
    .pipe0_res_error  (res_error[0]),
    .pipe1_lkp_valid  (lkp_valid[1]),
    .pipe1_lkp_learn  (lkp_learn[1]),
    .pipe1_lkp_mac    (lkp_mac[1]),
    .pipe1_lkp_fid    (lkp_fid[1]),
    .pipe1_lkp_port   (lkp_port[1]),
    .pipe1_lkp_ready  (lkp_ready[1]),
    .pipe1_res_valid  (res_valid[1]),
    .pipe1_res_hit    (res_hit[1]),
    .pipe1_res_dest   (res_dest[1]),
    .pipe1_res_static (res_static[1]),
    .pipe1_res_move   (res_move[1]),
    .pipe1_res_learn  (res_learn[1]),
    .pipe1_res_error  (res_error[1]),
    .pipe2_lkp_valid  (lkp_valid[2]),
    .pipe2_lkp_learn  (lkp_learn[2]),
    .pipe2_lkp_mac    (lkp_mac[2]),
    .pipe2_lkp_fid    (lkp_fid[2]),
    .pipe2_lkp_port   (lkp_port[2]),
    .pipe2_lkp_ready  (lkp_ready[2]),
    .pipe2_res_valid  (res_valid[2]),
    .pipe2_res_hit    (res_hit[2]),
    .pipe2_res_dest   (res_dest[2]),
    .pipe2_res_static (res_static[2]),
    .pipe2_res_move   (res_move[2]),
    .pipe2_res_learn  (res_learn[2]),
    .pipe2_res_error  (res_error[2]),
    .pipe3_lkp_valid  (lkp_valid[3]),
    .pipe3_lkp_learn  (lkp_learn[3]),
    .pipe3_lkp_mac    (lkp_mac[3]),
    .pipe3_lkp_fid    (lkp_fid[3]),
    .pipe3_lkp_port   (lkp_port[3]),
    .pipe3_lkp_ready  (lkp_ready[3]),
    .pipe3_res_valid  (res_valid[3]),
    .pipe3_res_hit    (res_hit[3]),
    .pipe3_res_dest   (res_dest[3]),
    .pipe3_res_static (res_static[3]),
    .pipe3_res_move   (res_move[3]),
    .pipe3_res_learn  (res_learn[3]),
    .pipe3_res_error  (res_error[3]),
    .mgmt_req         (mgmt_req),
    .mgmt_write       (mgmt_write),
    .mgmt_addr        (mgmt_addr),
    .mgmt_wdata       (mgmt_wdata),
    .mgmt_ack         (mgmt_ack),
    .mgmt_rdata       (mgmt_rdata),
    .mgmt_error       (mgmt_error),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // CHECKS
  bit core_checked = 0;
  bit mgmt_checked = 0;
  int cycle = 0;
  int core_cycles_checked = 0;
  int mgmt_cycles_checked = 0;
  int unknown_count = 0;
  int failure_count = 0;
  string first_unknown = "";

  function automatic void report_unknown(string name, string value);
    unknown_count++;
    if (first_unknown == "") first_unknown = $sformatf("%s in cycle %0d", name, cycle);
    if (unknown_count <= REPORT_LIMIT) $error("cycle %0d: %s is %s", cycle, name, value);
  endfunction

  function automatic void fail(string message);
    failure_count++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // Sampled on the rising edge, so every value is the settled one of the cycle that ends there.
  always @(posedge clk) begin
    cycle++;
    if (core_checked) begin
      core_cycles_checked++;
      for (int pipe = 0; pipe < 4; pipe++) begin
        if ($isunknown(lkp_ready[pipe])) report_unknown($sformatf("pipe%0d_lkp_ready", pipe), $sformatf("%b", lkp_ready[pipe]));
      end
    end
    if (cycle >= RESULT_FIRST_SAMPLE)
      for (int pipe = 0; pipe < 4; pipe++)
        if ($isunknown(res_valid[pipe])) report_unknown($sformatf("pipe%0d_res_valid", pipe), $sformatf("%b", res_valid[pipe]));
    if (mgmt_checked) begin
      mgmt_cycles_checked++;
      if ($isunknown(mgmt_ack)) report_unknown("mgmt_ack", $sformatf("%b", mgmt_ack));
      if ($isunknown(mgmt_error)) report_unknown("mgmt_error", $sformatf("%b", mgmt_error));
    end
  end

  // Flags that qualify a result or an acknowledge must be known whenever it is given.
  always @(posedge clk) begin
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (core_checked && res_valid[pipe] === 1'b1) begin
        if ($isunknown({res_hit[pipe], res_move[pipe], res_learn[pipe], res_error[pipe], res_static[pipe]}))
          report_unknown($sformatf("pipe%0d hit, move, learn, error, static", pipe),
                         $sformatf("%b", {res_hit[pipe], res_move[pipe], res_learn[pipe], res_error[pipe], res_static[pipe]}));
      end
    end
  end

  // CORE STIMULUS
  bit core_inputs_unknown = 1;
  logic [47:0] key_mac [16];
  logic [9:0]  key_fid [16];

  initial begin
    for (int k = 0; k < 16; k++) begin
      key_mac[k] = {16'h02a0, $urandom()};
      key_fid[k] = 10'($urandom_range(1, 4));
    end
  end

  always @(negedge clk) begin
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (core_inputs_unknown) begin
        lkp_valid[pipe] = 1'bx;
        lkp_learn[pipe] = 1'bx;
        lkp_mac[pipe] = 'x;
        lkp_fid[pipe] = 'x;
        lkp_port[pipe] = 'x;
      end else begin
        automatic int k = $urandom_range(0, 15);
        lkp_valid[pipe] = ($urandom_range(0, 3) != 0);
        lkp_learn[pipe] = $urandom_range(0, 1);
        lkp_mac[pipe] = key_mac[k];
        lkp_fid[pipe] = key_fid[k];
        lkp_port[pipe] = 9'($urandom_range(0, 3) + 4 * pipe);
      end
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Asynchronous assertion, released away from either clock edge.
  task automatic assert_core_reset(int cycles);
    @(negedge clk);
    #(CORE_PERIOD_NS / 4.0);
    rst_n = 1'b0;
    core_checked = 0;

    // A lookup accepted in cycle 0 is still answered, so the inputs stay known until lkp_ready falls.
    fork
      begin
        @(negedge clk);
        while (lkp_ready !== 4'h0) @(negedge clk);
        if (rst_n === 1'b0) core_inputs_unknown = 1;
      end
    join_none
    fork
      begin
        core_cycles(CORE_SETTLE_CYCLES);
        core_checked = 1;
      end
    join_none
    core_cycles(cycles);
    @(negedge clk);
    #(CORE_PERIOD_NS / 4.0);
    rst_n = 1'b1;
    core_inputs_unknown = 0;
  endtask

  task automatic wait_table_ready(string label);
    int waited = 0;
    while (lkp_ready !== 4'hf && waited < CLEAR_LIMIT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (lkp_ready !== 4'hf) fail($sformatf("%s: lkp_ready not high in every pipe %0d cycles after the reset", label, waited));
    else $display("%s: lkp_ready high in every pipe %0d cycles after the reset", label, waited);
  endtask

  // MANAGEMENT STIMULUS
  task automatic mgmt_idle_unknown();
    mgmt_req = 1'bx;
    mgmt_write = 1'bx;
    mgmt_addr = 'x;
    mgmt_wdata = 'x;
  endtask

  task automatic mgmt_idle();
    mgmt_req = 1'b0;
    mgmt_write = 1'b0;
    mgmt_addr = '0;
    mgmt_wdata = '0;
  endtask

  task automatic mgmt_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output logic error);
    int waited = 0;
    @(negedge clk_mgmt);
    mgmt_write = write;
    mgmt_addr = address;
    mgmt_wdata = data;
    @(negedge clk_mgmt);
    mgmt_req = 1'b1;
    while (mgmt_ack !== 1'b1 && waited < ACK_LIMIT_CYCLES) begin
      @(negedge clk_mgmt);
      waited++;
    end
    if (mgmt_ack !== 1'b1) fail($sformatf("no acknowledge of the access to 0x%04h", address));
    read_data = mgmt_rdata;
    error = mgmt_error;
    mgmt_req = 1'b0;
    waited = 0;
    while (mgmt_ack !== 1'b0 && waited < ACK_LIMIT_CYCLES) begin
      @(negedge clk_mgmt);
      waited++;
    end
    if (mgmt_ack !== 1'b0) fail($sformatf("acknowledge of 0x%04h not dropped", address));
  endtask

  task automatic mgmt_read(logic [15:0] address, string name);
    logic [31:0] data;
    logic error;
    mgmt_access(1'b0, address, '0, data, error);
    if ($isunknown(data) && error === 1'b0) report_unknown({name, " read data"}, $sformatf("%h", data));
    $display("cycle %0d: read %s = %h, error %b", cycle, name, data, error);
  endtask

  task automatic mgmt_write_register(logic [15:0] address, logic [31:0] value, string name);
    logic [31:0] data;
    logic error;
    mgmt_access(1'b1, address, value, data, error);
    $display("cycle %0d: write %s = %h, error %b", cycle, name, value, error);
  endtask

  task automatic mgmt_insert(int k);
    mgmt_write_register(ADDRESS_KEY_LOW, key_mac[k][31:0], "KEY_LOW");
    mgmt_write_register(ADDRESS_KEY_HIGH, {6'b0, key_fid[k], key_mac[k][47:32]}, "KEY_HIGH");
    mgmt_write_register(ADDRESS_ENTRY, {15'b0, 1'b1, 7'b0, 9'(k)}, "ENTRY");
    mgmt_write_register(ADDRESS_COMMAND, 32'd1, "COMMAND");
  endtask

  task automatic mgmt_cycles(int count);
    repeat (count) @(posedge clk_mgmt);
  endtask

  // SEQUENCE
  initial begin
    mgmt_idle_unknown();

    // A broken run for the check's own test: the core reset is never applied.
    if ($test$plusargs("skip_core_reset")) rst_n = 1'b1;

    // POWER-ON RESET OF BOTH DOMAINS
    fork
      begin
        core_cycles(CORE_SETTLE_CYCLES);
        core_checked = 1;
      end
      begin
        mgmt_cycles(MGMT_SETTLE_CYCLES);
        mgmt_checked = 1;
      end
    join
    core_cycles(40);
    @(negedge clk_mgmt);
    mgmt_idle();
    rst_mgmt_n = 1'b1;
    @(negedge clk);
    #(CORE_PERIOD_NS / 4.0);
    rst_n = 1'b1;
    core_inputs_unknown = 0;
    $display("cycle %0d: both resets released", cycle);

    // Accesses start in the first management cycle after the release, during the table clear.
    fork
      wait_table_ready("power-on reset");
      begin
        mgmt_read(ADDRESS_STATUS, "STATUS");
        mgmt_read(ADDRESS_ID, "ID");
        mgmt_insert(3);
        mgmt_read(ADDRESS_STATUS, "STATUS");
      end
    join
    core_cycles(TRAFFIC_CYCLES);
    mgmt_read(ADDRESS_LEARN_COUNT, "LEARN_COUNT");
    mgmt_write_register(ADDRESS_UNMAPPED, 32'h1, "unmapped");

    // CORE RESET ALONE, WITH AN ACCESS IN PROGRESS
    fork
      mgmt_insert(7);
      begin
        wait (mgmt_req === 1'b1 && mgmt_addr == ADDRESS_COMMAND);
        core_cycles(2);
        $display("cycle %0d: core reset asserted", cycle);
        assert_core_reset(24);
        $display("cycle %0d: core reset released", cycle);
      end
    join
    fork
      wait_table_ready("core reset");
      begin
        mgmt_read(ADDRESS_STATUS, "STATUS");
        mgmt_read(ADDRESS_PIPE_COUNT + 16'd2, "PIPE_COUNT lookups dropped");
      end
    join
    core_cycles(TRAFFIC_CYCLES);

    // MANAGEMENT RESET ALONE, WITH AN ACCESS IN PROGRESS
    fork : cut_access
      mgmt_insert(11);
      begin
        wait (mgmt_req === 1'b1 && mgmt_addr == ADDRESS_COMMAND);
        @(negedge clk_mgmt);
        #(MGMT_PERIOD_NS / 4.0);
        rst_mgmt_n = 1'b0;
        mgmt_checked = 0;
        $display("cycle %0d: management reset asserted", cycle);
      end
    join_any
    wait (rst_mgmt_n === 1'b0);
    disable cut_access;
    mgmt_idle_unknown();
    mgmt_cycles(MGMT_SETTLE_CYCLES);
    mgmt_checked = 1;
    mgmt_cycles(3);
    @(negedge clk_mgmt);
    #(MGMT_PERIOD_NS / 4.0);
    mgmt_idle();
    rst_mgmt_n = 1'b1;
    $display("cycle %0d: management reset released", cycle);
    mgmt_read(ADDRESS_STATUS, "STATUS");
    mgmt_insert(12);
    mgmt_read(ADDRESS_STATUS, "STATUS");
    core_cycles(TRAFFIC_CYCLES);

    // VERDICT
    if (unknown_count == 0 && failure_count == 0)
      $display("FOURSTATE PASS: %0d core and %0d management samples checked, no unknown control output",
               core_cycles_checked, mgmt_cycles_checked);
    else
      $display("FOURSTATE FAIL: %0d unknown control outputs (first %s), %0d other failures",
               unknown_count, first_unknown == "" ? "none" : first_unknown, failure_count);
    $finish;
  end

  // WATCHDOG
  initial begin
    #200us;
    $error("watchdog: the sequence did not end");
    $display("FOURSTATE FAIL: time-out in cycle %0d", cycle);
    $finish;
  end

endmodule
