// ----------------------------------------------------------------------------
// fpf_solver.sv  Shared plane solver
// ----------------------------------------------------------------------------
module fpf_solver #(
  parameter int NUM_ENGINES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [8:0]                    cfg_min_support,
  input  logic [15:0]                   cfg_det_floor,
  input  logic [NUM_ENGINES-1:0]        req_valid,
  input  logic [NUM_ENGINES-1:0][1:0]   req_pass,
  input  logic [NUM_ENGINES-1:0][131:0] req_moments,
  output logic [NUM_ENGINES-1:0]        rsp_valid,
  output logic [NUM_ENGINES-1:0][60:0]  rsp_plane
);

  localparam bit SHARED = NUM_ENGINES == 2;
  localparam int ROUND_TRIP = 10;

  // --------------------------------------------------------------------------
  // Entry registers and arbitration
  // --------------------------------------------------------------------------
  logic [NUM_ENGINES-1:0]        pending;
  logic [NUM_ENGINES-1:0][1:0]   entry_pass;
  logic [NUM_ENGINES-1:0][131:0] entry_moments;
  logic [NUM_ENGINES-1:0]        grant;
  logic [NUM_ENGINES-1:0]        pending_next;
  logic [NUM_ENGINES-1:0]        waiting_next;
  logic [NUM_ENGINES-1:0][2:0]   rank_next;
  logic [NUM_ENGINES-1:0]        grant_next;
  logic                          free_next;

  // The grant for the next cycle is decided from the requests arriving now,
  // so that the core's select comes straight from a register. A request that
  // already waited goes first, then the higher pass (the older slot), then
  // the lower engine index.
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_rank
    assign pending_next[e] = req_valid[e] || (pending[e] && !grant[e]);
    assign waiting_next[e] = pending[e] && !grant[e] && !req_valid[e];
    assign rank_next[e]    = {waiting_next[e], req_valid[e] ? req_pass[e] : entry_pass[e]};
  end

  // With two engines the core takes a request every second cycle
  assign free_next = SHARED ? !(|grant) : 1'b1;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      grant_next[e] = free_next && pending_next[e];
      for (int f = 0; f < NUM_ENGINES; f++) begin
        if (f < e && pending_next[f] && rank_next[f] >= rank_next[e]) begin
          grant_next[e] = 1'b0;
        end
        if (f > e && pending_next[f] && rank_next[f] > rank_next[e]) begin
          grant_next[e] = 1'b0;
        end
      end
    end
  end

  // A request stays in its entry register until the core takes it. It is
  // never overwritten there, because the next one from that engine comes at
  // least ten cycles later and the wait is at most two.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending       <= '0;
      grant         <= '0;
      entry_pass    <= '0;
      entry_moments <= '0;
    end else begin
      pending <= pending_next;
      grant   <= grant_next;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        // The next request of an engine comes long after the core took the last
        assert (!(req_valid[e] && pending[e]));
        if (req_valid[e]) begin
          entry_pass[e]    <= req_pass[e];
          entry_moments[e] <= req_moments[e];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request select
  // --------------------------------------------------------------------------
  logic         core_valid;
  logic [1:0]   core_engine;
  logic [131:0] core_moments;

  always_comb begin
    core_engine  = 2'd0;
    core_moments = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (grant[e]) begin
        core_engine = 2'(e);
      end
      core_moments = core_moments | ({132{grant[e]}} & entry_moments[e]);
    end
  end

  assign core_valid = |grant;

  // --------------------------------------------------------------------------
  // Solver core
  // --------------------------------------------------------------------------
  logic        result_valid;
  logic [1:0]  result_engine;
  logic [60:0] result_plane;

  fpf_solver_core #(
    .SHARED (SHARED)
  ) u_core (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_min_support (cfg_min_support),
    .cfg_det_floor   (cfg_det_floor),
    .in_valid        (core_valid),
    .in_engine       (core_engine),
    .in_moments      (core_moments),
    .out_valid       (result_valid),
    .out_engine      (result_engine),
    .out_plane       (result_plane)
  );

  // --------------------------------------------------------------------------
  // Return registers
  // --------------------------------------------------------------------------
  // The plane is written as soon as the core delivers it, up to two cycles
  // before rsp_valid, and holds until the engine's next result. The valid
  // bit follows the request by exactly ROUND_TRIP cycles, which absorbs the
  // wait for the core.
  logic [NUM_ENGINES-1:0][ROUND_TRIP-1:0] valid_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      rsp_plane   <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        valid_delay[e] <= {valid_delay[e][ROUND_TRIP-2:0], req_valid[e]};
        if (result_valid && result_engine == 2'(e)) begin
          rsp_plane[e] <= result_plane;
        end
      end
    end
  end

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_valid
    assign rsp_valid[e] = valid_delay[e][ROUND_TRIP-1];
  end

endmodule
