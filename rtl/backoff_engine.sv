module backoff_engine
  import edca_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] cfg,
  input  logic        cfg_toggle,
  input  logic        global_enable,
  input  logic        slot_en,
  input  logic        medium_busy,
  input  logic        sum_wr_valid,
  input  logic [5:0]  sum_wr_engine,
  input  logic        sum_wr_set,
  input  summary_t    sum_wr_data,
  input  logic        enq_to_empty,
  input  logic        grant,
  input  logic        collide,
  input  logic        hold_valid,
  input  logic [5:0]  hold_engine,
  input  logic        txop_done,
  input  logic [5:0]  txop_done_engine,
  input  logic        txop_ok,
  output logic        expire,
  output summary_t    summary,
  output logic        sum_valid,
  output logic        cfg_event,
  output logic        drop_head,
  output logic [31:0] status
);
endmodule
