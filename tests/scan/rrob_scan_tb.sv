`timescale 1ns/1ps

module rrob_scan_tb;

  // expected LENGTH and INVERT of each chain
  `include "chains.svh"

  localparam int CHAINS = 16;
  localparam int WINDOW = 256;
  localparam int CYCLES = MAX_LENGTH + WINDOW;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  wire          axi_arready;
  wire          axi_rvalid;
  wire  [7:0]   axi_rid;
  wire  [255:0] axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rlast;
  wire          cmd_valid;
  wire  [7:0]   cmd_tag;
  wire  [33:0]  cmd_addr;
  wire  [2:0]   cmd_len;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          reg_error;

  rrob dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .reg_clk     (reg_clk),
    .reg_rst_n   (1'b1),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_arid    (8'd0),
    .axi_araddr  (34'd0),
    .axi_arlen   (3'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (1'b1),
    .cmd_tag     (cmd_tag),
    .cmd_addr    (cmd_addr),
    .cmd_len     (cmd_len),
    .ret_valid   (1'b0),
    .ret_slot    (9'd0),
    .ret_data    (256'd0),
    .ret_err     (1'b0),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (9'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // shift mode: both clocks at 10 ns, in phase
  always #5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  // Each chain gets its own 16-bit LFSR stream, so that a chain joined to another
  // one, or delayed by any number of cycles, cannot match its own pattern.
  logic [15:0] lfsr [CHAINS];

  function automatic logic [15:0] lfsr_next(logic [15:0] value);
    return {value[14:0], value[15] ^ value[14] ^ value[12] ^ value[3]};
  endfunction

  function automatic string polarity(bit invert);
    if (invert) begin
      return "inverted";
    end
    return "not inverted";
  endfunction

  // number of cycles t in [delay, CYCLES) where the output differs from the input
  // sent delay cycles before, inverted when asked
  function automatic int mismatches(int chain, int delay, bit invert);
    int count = 0;
    for (int t = delay; t < CYCLES; t++) begin
      if (seen[t][chain] !== (sent[t-delay][chain] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int failed = 0;
    int shortest = 1 << 30;
    int longest = 0;
    int total = 0;
    string faults = "";

    for (int i = 0; i < CHAINS; i++) begin
      lfsr[i] = 16'h1 + 16'(i * 2477);
    end

    // drive on the falling edge, look just before driving
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      for (int i = 0; i < CHAINS; i++) begin
        lfsr[i] = lfsr_next(lfsr[i]);
        scan_in[i] = lfsr[i][0];
      end
      sent[t] = scan_in;
    end

    for (int i = 0; i < CHAINS; i++) begin
      int errors;
      int found;
      bit found_invert;
      errors = mismatches(i, LENGTH[i], INVERT[i]);
      if (errors == 0) begin
        $display("chain %0d: length %0d, %s, %0d bits compared", i, LENGTH[i],
                 polarity(INVERT[i]), CYCLES - LENGTH[i]);
        shortest = LENGTH[i] < shortest ? LENGTH[i] : shortest;
        longest = LENGTH[i] > longest ? LENGTH[i] : longest;
        total += LENGTH[i];
        continue;
      end
      failed++;
      found = -1;
      found_invert = 1'b0;
      for (int delay = 1; delay <= CYCLES - WINDOW / 2 && found < 0; delay++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (mismatches(i, delay, invert[0]) == 0) begin
            found = delay;
            found_invert = invert[0];
            break;
          end
        end
      end
      if (found > 0) begin
        $display("chain %0d: expected length %0d %s, shifts as length %0d %s", i, LENGTH[i],
                 polarity(INVERT[i]), found, polarity(found_invert));
        faults = {faults, $sformatf(", chain %0d shifts as length %0d", i, found)};
      end else begin
        $display("chain %0d: expected length %0d %s, pattern not seen at scan_out (%0d of %0d bits differ)",
                 i, LENGTH[i], polarity(INVERT[i]), errors, CYCLES - LENGTH[i]);
        faults = {faults, $sformatf(", chain %0d carries no pattern", i)};
      end
    end

    if (failed == 0) begin
      $display("PASS check-scan: %0d chains flushed, %0d flip-flops, lengths %0d to %0d, %0d shift cycles",
               CHAINS, total, shortest, longest, CYCLES);
    end else begin
      $display("FAIL check-scan: %0d of %0d chains broken or of the wrong length%s", failed, CHAINS, faults);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
