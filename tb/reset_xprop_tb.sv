module reset_xprop_tb;

  localparam realtime CLK_PERIOD = 0.833;
  localparam realtime RING_PERIOD = 4.0;
  localparam realtime RING_PHASE = 0.37;      // ring_clk edges fall between core edges
  localparam realtime RESET_LENGTH = 32.0;    // twice the 16 ns minimum, 8 ring_clk and 38 clk cycles
  localparam int READY_LIMIT = 260;           // clk edges from the rst_n release to the readys
  localparam int RING_READY_LIMIT = 3;        // ring_clk edges from the ring_rst_n release to ring_in_ready
  localparam int INIT_SAMPLE = 128;           // clk edge after release at which the init column is taken
  localparam int RUN_CYCLES = 64;             // clk cycles after the readys rise

  // CLOCKS, RESETS AND SCAN
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // LOOKUP PORTS
  logic lk0_req_valid;
  logic lk0_req_ready;
  logic [63:0] lk0_req_iova;
  logic [19:0] lk0_req_pasid;
  logic [15:0] lk0_req_did;
  logic [7:0] lk0_req_tag;
  logic lk0_rsp_valid;
  logic [2:0] lk0_rsp_status;
  logic [7:0] lk0_rsp_tag;
  logic [44:0] lk0_rsp_data;
  logic [31:0] lk0_rsp_epoch;
  logic lk1_req_valid;
  logic lk1_req_ready;
  logic [63:0] lk1_req_iova;
  logic [19:0] lk1_req_pasid;
  logic [15:0] lk1_req_did;
  logic [7:0] lk1_req_tag;
  logic lk1_rsp_valid;
  logic [2:0] lk1_rsp_status;
  logic [7:0] lk1_rsp_tag;
  logic [44:0] lk1_rsp_data;
  logic [31:0] lk1_rsp_epoch;

  // FILL, COMMAND AND COMPLETION PORTS
  logic wf_valid;
  logic wf_ready;
  logic [1:0] wf_target;
  logic [63:0] wf_iova;
  logic [15:0] wf_did;
  logic [19:0] wf_pasid;
  logic [44:0] wf_data;
  logic [31:0] wf_epoch;
  logic cmd_valid;
  logic cmd_ready;
  logic [127:0] cmd_data;
  logic cpl_valid;
  logic cpl_ready;
  logic [31:0] cpl_data;

  // REGISTER RING
  logic ring_in_valid;
  logic ring_in_ready;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_ready;
  logic [31:0] ring_out_data;

  almandine_iotlb dut (.*);

  // CONTROL OUTPUTS
  // The first seven are in the clk domain, the last two in the ring_clk domain.
  localparam int CONTROLS = 9;
  localparam int CORE_CONTROLS = 7;
  localparam logic [0:CONTROLS-1] IS_READY = 9'b110011010;   // high once init is over, the rest stay low

  string control_name [CONTROLS] = '{"lk0_req_ready", "lk1_req_ready", "lk0_rsp_valid", "lk1_rsp_valid",
                                     "wf_ready", "cmd_ready", "cpl_valid", "ring_in_ready", "ring_out_valid"};
  wire [0:CONTROLS-1] control = {lk0_req_ready, lk1_req_ready, lk0_rsp_valid, lk1_rsp_valid,
                                 wf_ready, cmd_ready, cpl_valid, ring_in_ready, ring_out_valid};

  // DATA OUTPUTS
  // Every one is 0 from the first edge of its clock in reset, and stays 0
  // while no transfer is made.
  localparam int DATA = 11;

  string data_name [DATA] = '{"scan_out", "lk0_rsp_status", "lk0_rsp_tag", "lk0_rsp_data", "lk0_rsp_epoch",
                              "lk1_rsp_status", "lk1_rsp_tag", "lk1_rsp_data", "lk1_rsp_epoch",
                              "cpl_data", "ring_out_data"};
  wire [63:0] data_value [DATA];

  assign data_value[0] = 64'(scan_out);
  assign data_value[1] = 64'(lk0_rsp_status);
  assign data_value[2] = 64'(lk0_rsp_tag);
  assign data_value[3] = 64'(lk0_rsp_data);
  assign data_value[4] = 64'(lk0_rsp_epoch);
  assign data_value[5] = 64'(lk1_rsp_status);
  assign data_value[6] = 64'(lk1_rsp_tag);
  assign data_value[7] = 64'(lk1_rsp_data);
  assign data_value[8] = 64'(lk1_rsp_epoch);
  assign data_value[9] = 64'(cpl_data);
  assign data_value[10] = 64'(ring_out_data);

  // RESULTS
  int errors = 0;
  bit watching = 0;
  bit core_running = 0;                  // readys have risen
  int core_edge = 0;                     // clk edges since the rst_n release
  int ring_edge = 0;                     // ring_clk edges since the ring_rst_n release
  logic [0:CONTROLS-1] value_in_reset;
  logic [0:CONTROLS-1] value_in_init;
  logic [0:CONTROLS-1] value_at_end;
  int rise_edge [CONTROLS];
  realtime first_unknown [CONTROLS];
  int off_count [CONTROLS];              // samples off the expected value
  logic [63:0] data_in_reset [DATA];
  logic [63:0] data_at_end [DATA];

  function automatic void fail(string message);
    errors++;
    $display("%0.3f ns: FAIL %s", $realtime, message);
  endfunction

  function automatic void note_unknown(int index);
    if (!watching || !$isunknown(control[index]) || first_unknown[index] >= 0) return;
    first_unknown[index] = $realtime;
    fail($sformatf("%s is unknown (%b)", control_name[index], control[index]));
  endfunction

  function automatic void expect_value(int index, logic expected, string phase);
    if ($isunknown(control[index])) return;
    if (control[index] !== expected) begin
      if (off_count[index] == 0) fail($sformatf("%s is %b in %s, %b expected", control_name[index], control[index], phase, expected));
      off_count[index]++;
    end
  endfunction

  // CLOCKS
  // The low phase is the shorter one, so the period stays 833 ps at 1 ps steps.
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD - 0.417);
      clk = 1'b1;
      #0.417;
      clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // UNKNOWN WATCH
  // Any change of a control output is looked at, and every clock edge as
  // well, so that an output that is unknown from the start is caught too.
  always @(control) for (int i = 0; i < CONTROLS; i++) note_unknown(i);
  always @(posedge clk or posedge ring_clk) for (int i = 0; i < CONTROLS; i++) note_unknown(i);

  // CORE SEQUENCE
  // Values are taken at the falling edge, half a cycle after the rising edge
  // that is counted.
  always @(posedge clk) if (rst_n === 1'b1) core_edge++;

  always @(negedge clk) begin
    if (watching) begin
      if (!core_running && rst_n === 1'b1 && (lk0_req_ready === 1'b1 || lk1_req_ready === 1'b1 || wf_ready === 1'b1 || cmd_ready === 1'b1)) begin
        core_running = 1;
        for (int i = 0; i < CORE_CONTROLS; i++) if (IS_READY[i] && control[i] === 1'b1) rise_edge[i] = core_edge;
        if (core_edge > READY_LIMIT) fail($sformatf("readys rose %0d clk edges after the rst_n release, at most %0d expected", core_edge, READY_LIMIT));
      end
      for (int i = 0; i < CORE_CONTROLS; i++) begin
        if (rst_n !== 1'b1) expect_value(i, 1'b0, "reset");
        else if (!core_running) expect_value(i, 1'b0, "init");
        else expect_value(i, IS_READY[i], "operation");
      end
      if (core_edge == INIT_SAMPLE) value_in_init[0:CORE_CONTROLS-1] = control[0:CORE_CONTROLS-1];
      if (!core_running && core_edge == READY_LIMIT + 1) fail($sformatf("readys not high %0d clk edges after the rst_n release", core_edge));
    end
  end

  // RING SEQUENCE
  always @(posedge ring_clk) if (ring_rst_n === 1'b1) ring_edge++;

  always @(negedge ring_clk) begin
    if (watching) begin
      if (ring_rst_n !== 1'b1) expect_value(7, 1'b0, "ring reset");
      else if (ring_edge >= RING_READY_LIMIT) expect_value(7, 1'b1, "operation");
      if (ring_rst_n === 1'b1 && rise_edge[7] < 0 && ring_in_ready === 1'b1) rise_edge[7] = ring_edge;
      expect_value(8, 1'b0, ring_rst_n !== 1'b1 ? "ring reset" : "operation");
    end
  end

  // REPORT
  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  function automatic string bit_text(logic value, bit taken);
    return taken ? $sformatf("%b", value) : "-";
  endfunction

  function automatic void report();
    string expected_text;
    string rise_text;
    string unknown_text;
    string result;
    $display("");
    $display("%s%s%s%s%s%s%s%s%s", pad("control output", 17), pad("clock", 10), pad("reset", 7), pad("init", 7),
             pad("end", 7), pad("expected", 10), pad("rose at", 10), pad("unknown at", 13), "result");
    for (int i = 0; i < CONTROLS; i++) begin
      expected_text = $sformatf("0 %s %b", i < CORE_CONTROLS ? "0" : "-", IS_READY[i]);
      rise_text = rise_edge[i] >= 0 ? $sformatf("%0d", rise_edge[i]) : "-";
      unknown_text = first_unknown[i] >= 0 ? $sformatf("%0.3f ns", first_unknown[i]) : "-";
      result = (first_unknown[i] < 0 && off_count[i] == 0) ? "ok" : "FAIL";
      $display("%s%s%s%s%s%s%s%s%s", pad(control_name[i], 17), pad(i < CORE_CONTROLS ? "clk" : "ring_clk", 10),
               pad(bit_text(value_in_reset[i], 1), 7), pad(bit_text(value_in_init[i], i < CORE_CONTROLS), 7),
               pad(bit_text(value_at_end[i], 1), 7), pad(expected_text, 10), pad(rise_text, 10), pad(unknown_text, 13), result);
    end
    $display("");
    $display("%s%s%s%s%s", pad("data output", 17), pad("reset", 19), pad("end", 19), pad("expected", 10), "result");
    for (int i = 0; i < DATA; i++) begin
      result = (data_in_reset[i] === 64'd0 && data_at_end[i] === 64'd0) ? "ok" : "FAIL";
      $display("%s%s%s%s", pad(data_name[i], 17), pad($sformatf("%0h", data_in_reset[i]), 19),
               pad($sformatf("%0h", data_at_end[i]), 19), pad("0 0", 10), result);
    end
    $display("");
    $display("rose at: clk edges after the rst_n release, ring_clk edges after the ring_rst_n release");
  endfunction

  // STIMULUS
  // Valid inputs are held at 0 and data inputs at X, so no control output may
  // depend on data that no valid qualifies. The readys toward the block are
  // held high, as a sink that always takes.
  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      rise_edge[i] = -1;
      first_unknown[i] = -1;
      off_count[i] = 0;
    end
    value_in_init = 'x;

    scan_en = 1'b0;
    scan_in = 'x;
    lk0_req_valid = 1'b0;
    lk0_req_iova = 'x;
    lk0_req_pasid = 'x;
    lk0_req_did = 'x;
    lk0_req_tag = 'x;
    lk1_req_valid = 1'b0;
    lk1_req_iova = 'x;
    lk1_req_pasid = 'x;
    lk1_req_did = 'x;
    lk1_req_tag = 'x;
    wf_valid = 1'b0;
    wf_target = 'x;
    wf_iova = 'x;
    wf_did = 'x;
    wf_pasid = 'x;
    wf_data = 'x;
    wf_epoch = 'x;
    cmd_valid = 1'b0;
    cmd_data = 'x;
    cpl_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    ring_out_ready = 1'b1;
    $display("start: registers unknown, clock gates %s", $test$plusargs("icg_closed_start") ? "closed" : "as the cell model starts them");

    // both resets from power-up, falling after time 0 so that the synchronizers see an edge
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // valids and readys fall with the reset inputs, before any clock edge
    #0.05;
    watching = 1;
    for (int i = 0; i < CONTROLS; i++) begin
      note_unknown(i);
      expect_value(i, 1'b0, "reset before a clock edge");
    end

    #(RESET_LENGTH);
    value_in_reset = control;
    for (int i = 0; i < DATA; i++) data_in_reset[i] = data_value[i];

    fork
      begin
        @(posedge clk);
        #(0.3 * CLK_PERIOD);
        rst_n = 1'b1;
      end
      begin
        @(posedge ring_clk);
        #(0.3 * RING_PERIOD);
        ring_rst_n = 1'b1;
      end
    join
    $display("%0.3f ns: both resets released", $realtime);

    wait (core_running || core_edge > READY_LIMIT + 1);
    if (core_running) $display("%0.3f ns: readys high at clk edge %0d after the release", $realtime, core_edge);
    repeat (RUN_CYCLES) @(negedge clk);
    value_at_end = control;
    for (int i = 0; i < DATA; i++) data_at_end[i] = data_value[i];

    for (int i = 0; i < DATA; i++) begin
      if (data_in_reset[i] !== 64'd0) fail($sformatf("%s is %h at the end of reset, 0 expected", data_name[i], data_in_reset[i]));
      if (data_at_end[i] !== 64'd0) fail($sformatf("%s is %h at the end, 0 expected", data_name[i], data_at_end[i]));
    end

    report();
    if (errors == 0) begin
      $display("RESET XPROP PASS");
      $finish;
    end
    $display("RESET XPROP FAIL: %0d errors", errors);
    $fatal(1, "reset check failed");
  end

endmodule
