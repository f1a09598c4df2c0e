// Grants the expired engine with the lowest access category, then the lowest
// VIF, on a slot boundary. The requests come straight from the engines' expire
// flops and meet in a tournament tree laid out in priority order, where the
// left (higher priority) side wins a tie. The tree keeps the depth at log2 of
// the engine count, where a prefix chain over all engines would not meet the
// period at the slow corner.
module contention_arbiter #(
  parameter int NUM_VIF = 8,
  parameter int NE = 32
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          slot_en,
  input  logic          tx_hold,
  input  logic [NE-1:0] expire,
  output logic [NE-1:0] grant,
  output logic [NE-1:0] collide,
  output logic          grant_valid,
  output logic [5:0]    grant_engine,
  output logic [15:0]   cnt_collisions,
  input  logic          cnt_clear,
  output logic          clock_request
);

  localparam int LEVELS = $clog2(NE);
  localparam int LEAVES = 1 << LEVELS;

  // tournament, leaf p = ac * NUM_VIF + vif
  logic       node_valid [LEVELS+1][LEAVES];
  logic [5:0] node_index [LEVELS+1][LEAVES];

  always_comb begin
    for (int p = 0; p < LEAVES; p++) begin
      node_valid[0][p] = 1'b0;
      node_index[0][p] = '0;
    end
    for (int ac = 0; ac < 4; ac++) begin
      for (int vif = 0; vif < NUM_VIF; vif++) begin
        node_valid[0][ac*NUM_VIF + vif] = expire[vif*4 + ac];
        node_index[0][ac*NUM_VIF + vif] = 6'(vif*4 + ac);
      end
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int n = 0; n < LEAVES; n++) begin
        node_valid[level+1][n] = 1'b0;
        node_index[level+1][n] = '0;
        if (n < (LEAVES >> (level + 1))) begin
          node_valid[level+1][n] = node_valid[level][2*n] || node_valid[level][2*n + 1];
          node_index[level+1][n] = node_valid[level][2*n] ? node_index[level][2*n] : node_index[level][2*n + 1];
        end
      end
    end
  end

  // winner
  logic          winner_valid;
  logic [5:0]    winner_index;
  logic [NE-1:0] winner;

  assign winner_valid = node_valid[LEVELS][0];
  assign winner_index = node_index[LEVELS][0];

  always_comb begin
    for (int e = 0; e < NE; e++) begin
      winner[e] = winner_valid && (winner_index == 6'(e));
    end
  end

  // grant registers
  logic grant_en;
  logic grant_clk;

  // While TX_HOLD is set the grant registers skip slot boundaries, so no
  // engine is granted and none collides; the expired engines keep waiting
  // at zero. A boundary never meets grant_valid (boundaries are a slot
  // apart), so at a skipped boundary the registers already hold zero,
  // which is what they would load without a winner. The clock request
  // keeps the raw boundary.
  assign grant_en = (slot_en && !tx_hold) || grant_valid;

  clock_gate u_gate_grant (.clk(clk), .en(grant_en | ~rst_n), .scan_en(scan_en), .gclk(grant_clk));

  always_ff @(posedge grant_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= '0;
      collide <= '0;
      grant_valid <= 1'b0;
      grant_engine <= '0;
    end else if (slot_en) begin
      grant <= winner;
      collide <= expire & ~winner;
      grant_valid <= winner_valid;
      grant_engine <= winner_index;
    end else begin
      grant <= '0;
      collide <= '0;
      grant_valid <= 1'b0;
    end
  end

  // collision counter
  logic collided;
  logic count_en;
  logic count_clk;

  assign collided = |collide;
  assign count_en = collided || cnt_clear;

  clock_gate u_gate_count (.clk(clk), .en(count_en | ~rst_n), .scan_en(scan_en), .gclk(count_clk));

  assign clock_request = slot_en | grant_valid | count_en | ~rst_n;

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_collisions <= '0;
    end else if (cnt_clear) begin
      cnt_collisions <= '0;
    end else if (collided && cnt_collisions != 16'hFFFF) begin
      cnt_collisions <= cnt_collisions + 16'd1;
    end
  end

endmodule
