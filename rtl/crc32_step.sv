// IEEE 802.3 CRC-32 advanced over BYTES bytes in one step, byte 0 in bits 7:0
module crc32_step #(
  parameter int BYTES = 4
) (
  input  logic [31:0]          crc,
  input  logic [8*BYTES-1:0]   data,
  output logic [31:0]          next
);

  localparam int DW = 8 * BYTES;

  // Every output bit is the XOR of a fixed set of state and data bits. The
  // sets are found at elaboration by running the bit-serial LFSR on unit
  // vectors, so each bit becomes one flat XOR tree instead of a long chain.
  function automatic logic [31:0] serial(input logic [31:0] state, input logic [DW-1:0] bits);
    logic [31:0] value;
    logic        feedback;
    value = state;
    for (int k = 0; k < DW; k++) begin
      feedback = value[0] ^ bits[k];
      value    = value >> 1;
      if (feedback) begin
        value = value ^ 32'hEDB88320;
      end
    end
    return value;
  endfunction

  function automatic logic [31:0][31:0] state_masks();
    logic [31:0][31:0] masks;
    logic [31:0]       column;
    masks = '0;
    for (int j = 0; j < 32; j++) begin
      column = serial(32'(1) << j, '0);
      for (int i = 0; i < 32; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  function automatic logic [31:0][DW-1:0] data_masks();
    logic [31:0][DW-1:0] masks;
    logic [31:0]         column;
    masks = '0;
    for (int k = 0; k < DW; k++) begin
      column = serial('0, DW'(1) << k);
      for (int i = 0; i < 32; i++) begin
        masks[i][k] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][31:0]   STATE_MASK = state_masks();
  localparam logic [31:0][DW-1:0] DATA_MASK  = data_masks();

  for (genvar i = 0; i < 32; i++) begin : g_bit
    assign next[i] = ^(STATE_MASK[i] & crc) ^ ^(DATA_MASK[i] & data);
  end

endmodule
