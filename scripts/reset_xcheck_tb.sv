`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 0.8333;
  localparam real STG_PERIOD = 1.0;
  localparam real RESET_NS = 10.0;

  logic         core_clk = 1'b0;
  logic         stg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         stg_rst_n = 1'b0;
  logic         rec_tvalid = 1'b0;
  logic         rec_tready;
  logic [383:0] rec_tdata = '0;
  logic         idx_tvalid;
  logic         idx_tready = 1'b1;
  logic [127:0] idx_tdata;
  logic         idx_tlast;
  logic [7:0]   scan_out;

  logic core_checked = 1'b0;
  logic stg_checked = 1'b0;
  int   samples = 0;
  int   unknown = 0;
  int   accepted = 0;
  int   transfers = 0;
  int   seed = 1;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #(STG_PERIOD / 2) stg_clk = ~stg_clk;
  end

  fidx dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .stg_clk    (stg_clk),
    .stg_rst_n  (stg_rst_n),
    .rec_tvalid (rec_tvalid),
    .rec_tready (rec_tready),
    .rec_tdata  (rec_tdata),
    .rec_tlast  (1'b0),
    .idx_tvalid (idx_tvalid),
    .idx_tready (idx_tready),
    .idx_tdata  (idx_tdata),
    .idx_tlast  (idx_tlast),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  task automatic judge(input string name, input logic [5:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 8) begin
        $display("X at %0.3f ns: %s = %b", $realtime, name, value);
      end
    end
  endtask

  // control outputs of the top and of the slices, sampled mid-cycle
  always @(negedge core_clk) begin
    if (core_checked) begin
      judge("rec_tready", {5'd0, rec_tready});
      judge("bc_ready", dut.bc_ready);
      judge("dr_valid", dut.dr_valid);
      judge("dr_ready", dut.dr_ready);
      judge("st_init_done", dut.init_done);
      judge("st_swapped", dut.swapped);
      judge("st_bank_busy", dut.bank_busy);
      judge("st_flow_busy", dut.flow_busy);
    end
  end

  always @(negedge stg_clk) begin
    if (stg_checked) begin
      judge("idx_tvalid", {5'd0, idx_tvalid});
      judge("idx_tlast", {5'd0, idx_tlast});
    end
  end

  always @(posedge core_clk) begin
    if (rec_tvalid === 1'b1 && rec_tready === 1'b1) begin
      accepted++;
    end
  end

  always @(posedge stg_clk) begin
    if (idx_tvalid === 1'b1 && idx_tready === 1'b1) begin
      transfers++;
    end
  end

  task automatic send(input logic [3:0] kind, input logic [327:0] fields);
    @(posedge core_clk);
    rec_tdata <= {kind, 52'd0, fields};
    rec_tvalid <= 1'b1;
    do begin
      @(posedge core_clk);
    end while (rec_tready !== 1'b1);
    rec_tvalid <= 1'b0;
  endtask

  task automatic wait_ready(input string phase);
    int cycles;
    cycles = 0;
    while (rec_tready !== 1'b1 && cycles < 2000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (rec_tready !== 1'b1) begin
      $display("FAIL rec_tready not raised within 2000 cycles after %s", phase);
      $finish;
    end
    $display("rec_tready raised %0d cycles after %s", cycles, phase);
  endtask

  task automatic traffic(input int records);
    logic [327:0] fields;
    for (int record = 0; record < records; record++) begin
      fields = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed), $random(seed),
                $random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
      send(4'd0, fields);
    end
  endtask

  // every register starts at X, and the check begins once both resets have
  // been low for their minimum length
  initial begin
    void'($value$plusargs("seed=%d", seed));
    #(RESET_NS);
    core_checked = 1'b1;
    stg_checked = 1'b1;
    core_rst_n = 1'b1;
    stg_rst_n = 1'b1;
    wait_ready("both resets");

    traffic(24);
    send(4'd3, 328'h06);
    send(4'd1, '0);
    traffic(8);
    repeat (300) @(posedge core_clk);

    // core reset alone in mid-drain
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    wait_ready("the core reset");
    traffic(8);
    send(4'd1, '0);
    repeat (200) @(posedge core_clk);

    // storage reset alone in mid-drain, with the index stream stalling
    idx_tready = 1'b0;
    repeat (20) @(posedge stg_clk);
    stg_rst_n = 1'b0;
    #(RESET_NS);
    stg_rst_n = 1'b1;
    idx_tready = 1'b1;
    repeat (300) @(posedge core_clk);

    $display("records accepted %0d, index words %0d", accepted, transfers);
    $display("XCHECK samples %0d unknown %0d", samples, unknown);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
