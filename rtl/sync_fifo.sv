// Small single-clock FIFO with flop storage and a synchronous clear
module sync_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clear,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   valid,
  output logic [WIDTH-1:0]       data,
  output logic [$clog2(DEPTH):0] count
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [AW-1:0]    head;
  logic [AW-1:0]    tail;
  logic             store_clk;
  logic             take;

  assign take  = pop & valid;
  assign valid = count != '0;
  assign data  = storage[head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else if (clear) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      count <= count + (AW+1)'(push) - (AW+1)'(take);
      if (push) begin
        tail <= (tail == AW'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (take) begin
        head <= (head == AW'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
    end
  end

  clock_gate u_gate_store (.clk(clk), .en(push), .scan_en(scan_en), .gclk(store_clk));

  always_ff @(posedge store_clk) begin
    if (push) begin
      storage[tail] <= push_data;
    end
  end

endmodule
