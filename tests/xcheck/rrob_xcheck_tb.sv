`timescale 1ns/100fs

module rrob_xcheck_tb;

  localparam real CLK_HALF = 0.5555;
  localparam real REG_CLK_HALF = 5.0;
  localparam int  IDLE_CYCLES = 100;
  localparam int  REQUESTS = 64;
  localparam int  BEATS = 8;
  localparam int  TRAFFIC_LIMIT = 20000;
  localparam int  ACK_LIMIT = 100;
  localparam int  REPORT_LIMIT = 10;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;

  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  logic [7:0]   axi_arid = '0;
  logic [33:0]  axi_araddr = '0;
  logic [2:0]   axi_arlen = '0;
  wire          axi_rvalid;
  logic         axi_rready = 1'b1;
  wire  [7:0]   axi_rid;
  wire  [255:0] axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rlast;

  wire          cmd_valid;
  logic         cmd_ready = 1'b1;
  wire  [7:0]   cmd_tag;
  wire  [33:0]  cmd_addr;
  wire  [2:0]   cmd_len;
  logic         ret_valid = 1'b0;
  logic [8:0]   ret_slot = '0;
  logic [255:0] ret_data = '0;
  logic         ret_err = 1'b0;

  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [8:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          reg_error;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  rrob dut (.*);

  // clocks, with the register clock at a seeded phase to the main clock
  real reg_clk_phase;

  initial begin
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    reg_clk_phase = 0.1 * $urandom_range(1, 99);
    #(reg_clk_phase);
    forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
  end

  // unknown control outputs
  string phase = "power-up";
  bit    checking = 1'b0;
  int    samples = 0;
  int    unknown_samples = 0;
  int    failures = 0;
  int    reads_done = 0;
  int    beats_released = 0;
  int    resets = 0;

  // outputs of each domain that are checked in the current phase
  bit    check_main = 1'b1;
  bit    check_register = 1'b1;

  function automatic string unknown_outputs();
    string names = "";
    if (check_main) begin
      if ($isunknown(axi_arready)) names = {names, " axi_arready"};
      if ($isunknown(axi_rvalid))  names = {names, " axi_rvalid"};
      if ($isunknown(axi_rid))     names = {names, " axi_rid"};
      if ($isunknown(axi_rdata))   names = {names, " axi_rdata"};
      if ($isunknown(axi_rresp))   names = {names, " axi_rresp"};
      if ($isunknown(axi_rlast))   names = {names, " axi_rlast"};
      if ($isunknown(cmd_valid))   names = {names, " cmd_valid"};
      if ($isunknown(cmd_tag))     names = {names, " cmd_tag"};
      if ($isunknown(cmd_addr))    names = {names, " cmd_addr"};
      if ($isunknown(cmd_len))     names = {names, " cmd_len"};
    end
    if (check_register) begin
      if ($isunknown(reg_ack))     names = {names, " reg_ack"};
      if ($isunknown(reg_rdata))   names = {names, " reg_rdata"};
      if ($isunknown(reg_error))   names = {names, " reg_error"};
    end
    return names;
  endfunction

  // outputs settle after the rising edges of both clocks, so the falling edge of clk sees them
  always @(negedge clk) begin
    if (checking) begin
      string names;
      samples++;
      names = unknown_outputs();
      if (names != "") begin
        unknown_samples++;
        if (unknown_samples <= REPORT_LIMIT) begin
          $display("%0.3f ns, %s: unknown%s", $realtime, phase, names);
        end
      end
    end
  end

  function automatic void fail(string message);
    failures++;
    $display("%0.3f ns, %s: %s", $realtime, phase, message);
  endfunction

  // reset lengths in rising edges of reg_clk and clk, and the edges seen with each reset low
  localparam int MAIN_RESET_REG_EDGES = 4;
  localparam int MAIN_RESET_CLK_EDGES = 4;
  localparam int REG_RESET_REG_EDGES = 3;
  localparam int REG_RESET_CLK_EDGES = 4;

  int main_low_reg_edges = 0;
  int main_low_clk_edges = 0;
  int register_low_reg_edges = 0;
  int register_low_clk_edges = 0;

  always @(posedge reg_clk) begin
    if (rst_n === 1'b0) main_low_reg_edges++;
    if (reg_rst_n === 1'b0) register_low_reg_edges++;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) main_low_clk_edges++;
    if (reg_rst_n === 1'b0) register_low_clk_edges++;
  end

  always @(negedge rst_n) begin
    main_low_reg_edges = 0;
    main_low_clk_edges = 0;
  end

  always @(negedge reg_rst_n) begin
    register_low_reg_edges = 0;
    register_low_clk_edges = 0;
  end

  always @(posedge rst_n) begin
    if (main_low_reg_edges < MAIN_RESET_REG_EDGES || main_low_clk_edges < MAIN_RESET_CLK_EDGES)
      fail($sformatf("rst_n low for %0d reg_clk and %0d clk edges, below its minimum of %0d and %0d",
                     main_low_reg_edges, main_low_clk_edges, MAIN_RESET_REG_EDGES, MAIN_RESET_CLK_EDGES));
  end

  always @(posedge reg_rst_n) begin
    if (register_low_reg_edges < REG_RESET_REG_EDGES || register_low_clk_edges < REG_RESET_CLK_EDGES)
      fail($sformatf("reg_rst_n low for %0d reg_clk and %0d clk edges, below its minimum of %0d and %0d",
                     register_low_reg_edges, register_low_clk_edges, REG_RESET_REG_EDGES, REG_RESET_CLK_EDGES));
  end

  // Each reset is asserted just after a reg_clk edge and released just after its last
  // reg_clk edge. rst_n covers exactly four reg_clk edges and about 36 clk edges, and
  // reg_rst_n the number given (three at its minimum). The resets change at whole multiples
  // of 0.1 ns and clk rises half-way between two picoseconds, so no change meets a clk edge.
  task automatic reset_pulse(bit main, bit register, int register_edges);
    phase = "reset";
    @(posedge reg_clk);
    #(0.1 * $urandom_range(1, 11));
    if (main) rst_n = 1'b0;
    if (register) reg_rst_n = 1'b0;
    for (int edges = 1; edges <= MAIN_RESET_REG_EDGES || edges <= register_edges; edges++) begin
      @(posedge reg_clk);
      #(0.1 * $urandom_range(1, 11));
      if (main && edges == MAIN_RESET_REG_EDGES) rst_n = 1'b1;
      if (register && edges == register_edges) reg_rst_n = 1'b1;
    end
  endtask

  task automatic register_read(logic [8:0] address);
    int wait_cycles = 0;
    @(negedge reg_clk);
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && wait_cycles < ACK_LIMIT) begin
      @(negedge reg_clk);
      wait_cycles++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for a read of 0x%03h", address));
    end else begin
      reads_done++;
    end
    reg_req = 1'b0;
    wait_cycles = 0;
    while (reg_ack !== 1'b0 && wait_cycles < ACK_LIMIT) begin
      @(negedge reg_clk);
      wait_cycles++;
    end
  endtask

  task automatic register_write(logic [8:0] address, logic [31:0] data);
    int wait_cycles = 0;
    @(negedge reg_clk);
    reg_addr = address;
    reg_wdata = data;
    reg_write = 1'b1;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && wait_cycles < ACK_LIMIT) begin
      @(negedge reg_clk);
      wait_cycles++;
    end
    if (reg_ack !== 1'b1 || reg_error !== 1'b0) begin
      fail($sformatf("the write of 0x%08h to 0x%03h was not acknowledged without error", data, address));
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
    wait_cycles = 0;
    while (reg_ack !== 1'b0 && wait_cycles < ACK_LIMIT) begin
      @(negedge reg_clk);
      wait_cycles++;
    end
  endtask

  // every register, and the first and last entry of each gated group of the queue map
  task automatic register_probe();
    for (int address = 0; address <= 8; address++) begin
      register_read(9'(address));
    end
    for (int group = 0; group < 8; group++) begin
      register_read(9'h100 + 9'(32 * group));
      register_read(9'h100 + 9'(32 * group + 31));
    end
  endtask

  // Sixty-four reads of eight beats reserve every chunk and entry. Returns are held
  // until all commands are out and then come in random order, so every valid-bit group
  // is written and every queue in use is released.
  task automatic traffic_probe();
    int   accepted = 0;
    int   commands = 0;
    int   released = 0;
    int   cycles = 0;
    int   pick;
    logic [8:0] pending[$];

    axi_arid = 8'($urandom);
    axi_araddr = {$urandom, 2'b00};
    axi_arlen = 3'(BEATS - 1);
    while (released < REQUESTS * BEATS) begin
      @(negedge clk);
      cycles++;
      if (cycles > TRAFFIC_LIMIT) begin
        fail($sformatf("traffic did not drain: %0d reads accepted, %0d commands, %0d of %0d beats released",
                       accepted, commands, released, REQUESTS * BEATS));
        break;
      end

      axi_arvalid = accepted < REQUESTS;
      axi_rready = $urandom_range(0, 3) != 0;
      cmd_ready = $urandom_range(0, 7) != 0;
      if (commands == REQUESTS && pending.size() > 0) begin
        pick = $urandom_range(0, pending.size() - 1);
        ret_valid = 1'b1;
        ret_slot = pending[pick];
        ret_data = {8{$urandom}};
        ret_err = $urandom_range(0, 15) == 0;
        pending.delete(pick);
      end else begin
        ret_valid = 1'b0;
        ret_slot = '0;
        ret_data = '0;
        ret_err = 1'b0;
      end

      // transfers at the coming rising edge
      if (axi_arvalid && axi_arready === 1'b1) begin
        accepted++;
        axi_arid = 8'($urandom);
        axi_araddr = {$urandom, 2'b00};
      end
      if (cmd_valid === 1'b1 && cmd_ready) begin
        commands++;
        if (!$isunknown({cmd_tag, cmd_len})) begin
          for (int beat = 0; beat <= cmd_len; beat++) begin
            pending.push_back({cmd_tag, 1'b0} + 9'(beat));
          end
        end
      end
      if (axi_rvalid === 1'b1 && axi_rready) begin
        released++;
        beats_released++;
      end
    end

    @(negedge clk);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    cmd_ready = 1'b1;
    ret_valid = 1'b0;
    ret_slot = '0;
    ret_data = '0;
    ret_err = 1'b0;
  endtask

  // CTRL resets to 0x2, so after a main reset axi_arready must be a known 0 until CTRL
  // is written, and traffic needs the register port to turn intake on
  task automatic after_reset(string name, bit registers = 1'b1, bit traffic = 1'b1, bit main_reset = 1'b1);
    phase = name;
    checking = 1'b1;
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      if (main_reset && axi_arready !== 1'b0) begin
        fail($sformatf("axi_arready is %b after the main reset, before CTRL is written", axi_arready));
        break;
      end
    end
    if (registers) register_probe();
    if (traffic && registers) register_write(9'h000, 32'h3);
    if (traffic) traffic_probe();
    repeat (IDLE_CYCLES) @(negedge clk);
    resets++;
  endtask

  // The power-on reset can be of one domain alone (+start=main or +start=register).
  // The other domain then keeps its unknown state, so only the outputs of the domain
  // in reset are checked, and only the probes that stay within it are run, until both
  // resets have been applied.
  string start;

  initial begin
    if (!$value$plusargs("start=%s", start)) start = "both";
    check_main = start != "register";
    check_register = start != "main";

    // the unknown main domain trips the RTL's own assertions until its first reset
    if (start == "register") $assertoff(0, dut);

    // power-on reset from the unknown state, ahead of the first clock edge, with both
    // resets released together after four reg_clk edges
    #(0.05);
    if (check_main) rst_n = 1'b0;
    if (check_register) reg_rst_n = 1'b0;
    repeat (MAIN_RESET_REG_EDGES) @(posedge reg_clk);
    #(0.1 * $urandom_range(1, 11));
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    after_reset($sformatf("%s from power-up", start == "both" ? "both resets" : {start, " reset alone"}),
                start == "both", start == "both", start != "register");

    if (start != "both") begin
      reset_pulse(1'b1, 1'b1, MAIN_RESET_REG_EDGES);
      check_main = 1'b1;
      check_register = 1'b1;
      $asserton(0, dut);
      after_reset("both resets");
    end

    reset_pulse(1'b1, 1'b0, 0);
    after_reset("main reset alone");

    reset_pulse(1'b0, 1'b1, REG_RESET_REG_EDGES);
    after_reset("register reset alone", 1'b1, 1'b1, 1'b0);

    reset_pulse(1'b1, 1'b1, MAIN_RESET_REG_EDGES + 2);
    after_reset("both resets, main released first");

    reset_pulse(1'b1, 1'b1, REG_RESET_REG_EDGES);
    after_reset("both resets, register released first");

    if (unknown_samples == 0 && failures == 0 && samples > 0) begin
      $display("PASS check-xprop: power-on by %s and %0d resets after it, 0 unknown control outputs in %0d samples, %0d register reads and %0d beats released, reg_clk phase %0.1f ns",
               start == "both" ? "both resets" : {start, " reset alone"}, resets - 1, samples, reads_done,
               beats_released, reg_clk_phase);
    end else begin
      $display("FAIL check-xprop: %0d of %0d samples with unknown control outputs, %0d probe failures",
               unknown_samples, samples, failures);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
