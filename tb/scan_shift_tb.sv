`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [0:MAX_CYCLES-1];
  logic [CHAINS-1:0] expected [0:MAX_CYCLES-1];
  logic [CHAINS-1:0] checked [0:MAX_CYCLES-1];

  flow_cache dut (
    .clk          (clk),
    .hclk         (hclk),
    .rst_n        (1'b1),
    .hresetn      (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .in_valid     (1'b0),
    .in_ready     (),
    .in_key       ('0),
    .in_length    ('0),
    .in_timestamp ('0),
    .res_valid    (),
    .res_location (),
    .res_new      (),
    .res_heavy    (),
    .exp_valid    (),
    .exp_ready    (1'b0),
    .exp_data     (),
    .hsel         (1'b0),
    .haddr        ('0),
    .htrans       ('0),
    .hwrite       (1'b0),
    .hsize        ('0),
    .hburst       ('0),
    .hprot        ('0),
    .hwdata       ('0),
    .hready       (1'b1),
    .hreadyout    (),
    .hresp        (),
    .hrdata       ()
  );

  int cycles;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  string path;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("SCAN FAIL no +cycles or more than %0d", MAX_CYCLES);
      $finish;
    end
    void'($value$plusargs("stimulus=%s", path));
    $readmemh(path, stimulus, 0, cycles - 1);
    void'($value$plusargs("expected=%s", path));
    $readmemh(path, expected, 0, cycles - 1);
    void'($value$plusargs("checked=%s", path));
    $readmemh(path, checked, 0, cycles - 1);

    for (int k = 0; k < CHAINS; k++) begin
      compared[k] = 0;
      mismatches[k] = 0;
      first_mismatch[k] = -1;
    end

    // both clocks in phase at the shift rate, scan_in set up half a period before each edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #5;
      clk = 1'b1;
      hclk = 1'b1;
      #5;
      clk = 1'b0;
      hclk = 1'b0;
      for (int k = 0; k < CHAINS; k++) begin
        if (checked[cycle][k]) begin
          compared[k]++;
          if (scan_out[k] !== expected[cycle][k]) begin
            mismatches[k]++;
            if (first_mismatch[k] < 0) begin
              first_mismatch[k] = cycle;
            end
          end
        end
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN chain %0d compared %0d mismatches %0d first %0d", k, compared[k], mismatches[k], first_mismatch[k]);
    end
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
