module fidx_latency
  import fidx_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [3:0] in_kind,
  input  logic       hash_busy,
  input  logic       column_busy,
  input  logic [5:0] bank_busy,
  input  logic [5:0] flow_busy,
  output logic [7:0] latency_bank,
  output logic [7:0] latency_flow
);

  // edges from a slice write to the fall of its busy flag, one in the slice
  // and one in the strip register in front of this module
  localparam int BUSY_FALL_OFFSET = 2;

  logic       pipeline_idle;
  logic [1:0] entry_stage;
  logic       entry_busy;
  logic       idle_at_accept;
  logic       record;
  logic       traffic;
  logic       start;
  logic [1:0] busy;
  logic [1:0] pending;
  logic [1:0] busy_seen;
  logic [7:0] count [2];
  logic [7:0] latency [2];

  // idle means no record or marker anywhere from the ingress register to the slices' writes
  assign record        = in_valid && in_kind == KIND_RECORD;
  assign traffic       = in_valid && (in_kind == KIND_RECORD || in_kind == KIND_MARKER);
  assign pipeline_idle = !traffic && !hash_busy && !column_busy && !entry_busy && bank_busy == '0 && flow_busy == '0;

  // covers the two cycles after a column beat, which the busy flags show
  // only through the slice's flop and the strip's
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_stage    <= '0;
      idle_at_accept <= 1'b0;
    end else begin
      entry_stage    <= {entry_stage[0], column_busy};
      idle_at_accept <= pipeline_idle;
    end
  end

  assign entry_busy = entry_stage != '0;

  assign start = record && idle_at_accept;
  assign busy  = {flow_busy != '0, bank_busy != '0};

  // A measurement ends at the edge at which the flag is first seen low. A later
  // record or marker in the ingress register before that edge would hold the
  // flag high, so it ends the measurement unreported; one that reaches the
  // ingress register at that edge comes too late to do so.
  logic [1:0] finish;

  for (genvar p = 0; p < 2; p++) begin : g_path
    assign finish[p] = pending[p] && busy_seen[p] && !busy[p];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[p]   <= 1'b0;
        busy_seen[p] <= 1'b0;
        count[p]     <= '0;
        latency[p]   <= '0;
      end else begin
        if (finish[p]) begin
          latency[p] <= count[p] - 8'(BUSY_FALL_OFFSET);
        end
        if (start) begin
          pending[p]   <= 1'b1;
          busy_seen[p] <= 1'b0;
          count[p]     <= 8'd1;
        end else if (finish[p] || traffic) begin
          pending[p] <= 1'b0;
        end else if (pending[p]) begin
          if (busy[p]) begin
            busy_seen[p] <= 1'b1;
          end
          if (count[p] != 8'hff) begin
            count[p] <= count[p] + 1'b1;
          end
        end
      end
    end
  end

  assign latency_bank = latency[0];
  assign latency_flow = latency[1];

endmodule
