`timescale 1ns/1ps

module four_state_tb;

  localparam int RESET_CYCLES = 5;
  localparam int IDLE_CYCLES = 300;
  localparam int DESCRIPTORS = 12;
  localparam logic [31:0] ID_VALUE = 32'h4643_0100;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_key = '0;
  logic [15:0]  in_length = '0;
  logic [31:0]  in_timestamp = '0;
  logic         res_valid;
  logic [12:0]  res_location;
  logic         res_new;
  logic         res_heavy;
  logic         exp_valid;
  logic         exp_ready = 1'b1;
  logic [255:0] exp_data;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [15:0]  scan_out;

  flow_cache dut (
    .clk          (clk),
    .hclk         (hclk),
    .rst_n        (rst_n),
    .hresetn      (hresetn),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_key       (in_key),
    .in_length    (in_length),
    .in_timestamp (in_timestamp),
    .res_valid    (res_valid),
    .res_location (res_location),
    .res_new      (res_new),
    .res_heavy    (res_heavy),
    .exp_valid    (exp_valid),
    .exp_ready    (exp_ready),
    .exp_data     (exp_data),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (3'd0),
    .hprot        (4'd3),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata)
  );

  // 1.0 GHz core, 400 MHz fabric
  always #0.5 clk = ~clk;
  always #1.25 hclk = ~hclk;

  logic checking = 1'b0;
  int core_checks = 0;
  int fabric_checks = 0;
  int unknowns = 0;
  int results = 0;

  task automatic report_unknown(string name);
    unknowns++;
    if (unknowns <= 20) begin
      $display("FOUR-STATE FAIL %s unknown at %0t ps", name, $time);
    end
  endtask

  // outputs settle after the rising edge, so both domains are sampled at their falling edge
  always @(negedge clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown(in_ready)) report_unknown("in_ready");
      if ($isunknown(res_valid)) report_unknown("res_valid");
      if ($isunknown(res_new)) report_unknown("res_new");
      if ($isunknown(res_heavy)) report_unknown("res_heavy");
      if ($isunknown(res_location)) report_unknown("res_location");
      if ($isunknown(exp_valid)) report_unknown("exp_valid");
      if ($isunknown(scan_out)) report_unknown("scan_out");
      if (res_valid === 1'b1) results++;
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      fabric_checks++;
      if ($isunknown(hreadyout)) report_unknown("hreadyout");
      if ($isunknown(hresp)) report_unknown("hresp");
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // inputs change just after the edge, as a registered driver's would
  task automatic send(logic [127:0] key, logic [15:0] length, logic [31:0] timestamp);
    in_valid <= 1'b1;
    in_key <= key;
    in_length <= length;
    in_timestamp <= timestamp;
    do @(posedge clk); while (in_ready !== 1'b1);
    in_valid <= 1'b0;
    in_key <= '0;
    in_length <= '0;
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= 1'b0;
    @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    haddr <= '0;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    data = hrdata;
    error = hresp;
  endtask

  string fault;
  logic [31:0] read_data;
  logic read_error;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end

    // both resets asserted for a few cycles of their own clock
    fork
      begin
        core_cycles(RESET_CYCLES);
        rst_n <= 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge hclk);
        hresetn <= 1'b1;
      end
    join
    checking = 1'b1;

    core_cycles(IDLE_CYCLES);

    // An unknown in_valid for one cycle must reach the port handshakes. It shows that the
    // checks above see an X that the design does not resolve.
    if (fault == "in_valid") begin
      in_valid <= 1'bx;
      core_cycles(1);
      in_valid <= 1'b0;
    end

    // a few descriptors, two of them repeating a flow
    for (int number = 0; number < DESCRIPTORS; number++) begin
      send({32'h0a00_0001, 32'h0a00_0002, 64'(number % 10)}, 16'(64 + number), 32'(1000 + 10 * number));
    end
    core_cycles(40);

    ahb_read(12'h000, read_data, read_error);
    core_cycles(100);
    checking = 1'b0;

    $display("FOUR-STATE %0d core and %0d fabric cycles checked, %0d results, ID read 0x%08x",
             core_checks, fabric_checks, results, read_data);
    if (read_error !== 1'b0 || read_data !== ID_VALUE) begin
      $display("FOUR-STATE FAIL ID read 0x%08x with hresp %b, expected 0x%08x", read_data, read_error, ID_VALUE);
      unknowns++;
    end
    if (results != DESCRIPTORS) begin
      $display("FOUR-STATE FAIL %0d results for %0d descriptors", results, DESCRIPTORS);
      unknowns++;
    end
    if (unknowns == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

  initial begin
    #3000;
    $display("FOUR-STATE FAIL watchdog");
    $finish;
  end

endmodule
