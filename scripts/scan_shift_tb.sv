`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_lengths.svh"

  localparam int CYCLES = LONGEST + PATTERN_BITS;

  logic                  clk = 1'b0;
  logic [CHAINS-1:0]     scan_in = '0;
  logic [CHAINS-1:0]     scan_out;
  logic [CHAINS-1:0]     sent [CYCLES];
  logic [CHAINS-1:0][31:0] lfsr;
  int                    compared [CHAINS];
  int                    mismatches [CHAINS];
  int                    first_mismatch [CHAINS];

  always #5 clk = ~clk;

  // functional inputs are held at zero and every clock is the shift clock
`ifdef SCAN_TOP
  fidx dut (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .stg_clk    (clk),
    .stg_rst_n  (1'b1),
    .rec_tvalid (1'b0),
    .rec_tready (),
    .rec_tdata  ('0),
    .rec_tlast  (1'b0),
    .idx_tvalid (),
    .idx_tready (1'b0),
    .idx_tdata  (),
    .idx_tlast  (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  fidx_slice dut (
    .core_clk     (clk),
    .core_rst_n   (1'b1),
    .slice_id     (3'd0),
    .bc_valid     (1'b0),
    .bc_ready     (),
    .bc_kind      (1'b0),
    .bc_sel       (1'b0),
    .bc_src       ('0),
    .bc_dst       ('0),
    .bc_pp        ('0),
    .bc_index     ('0),
    .bc_tag       ('0),
    .bc_offset    ('0),
    .dr_valid     (),
    .dr_ready     (1'b0),
    .dr_data      (),
    .dr_kind      (),
    .dr_bank      (),
    .dr_addr      (),
    .st_init_done (),
    .st_swapped   (),
    .st_bank_busy (),
    .st_flow_busy (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = (32'(SEED) * 32'h9e37_79b9 + 32'(chain) * 32'h7f4a_7c15) | 32'h1;
      mismatches[chain] = 0;
      compared[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // sample just before each rising edge, then present the next bit
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= SCAN_LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[cycle - SCAN_LENGTH[chain]][chain] ^ SCAN_LENGTH[chain][0])) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
      end
      sent[cycle] = scan_in;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d compared %0d mismatches %0d first_mismatch_cycle %0d",
               chain, SCAN_LENGTH[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
