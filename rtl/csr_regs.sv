// Register file behind the AXI4-Lite slave. A write commits on the edge
// where both its address and data are present, and a read takes its data on
// the edge where the address is accepted, so a read and a write in one cycle
// see the value from before the write. For ENG_STAT we register the engine
// number first and take the core-side status one cycle later. Only the
// handshake flags run every cycle, and the rest sits behind clock gates.
module csr_regs #(
  parameter int NUM_VIF = 8,
  parameter int NE = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    awvalid,
  output logic                    awready,
  input  logic [11:0]             awaddr,
  input  logic                    wvalid,
  output logic                    wready,
  input  logic [31:0]             wdata,
  input  logic [3:0]              wstrb,
  output logic                    bvalid,
  input  logic                    bready,
  output logic [1:0]              bresp,
  input  logic                    arvalid,
  output logic                    arready,
  input  logic [11:0]             araddr,
  output logic                    rvalid,
  input  logic                    rready,
  output logic [31:0]             rdata,
  output logic [1:0]              rresp,

  output logic                    cfg_enable,
  output logic                    cfg_tx_hold,
  output logic [7:0]              cfg_us_div,
  output logic [5:0]              cfg_slot_us,
  output logic [5:0]              cfg_sifs_us,
  output logic [9:0]              cfg_resp_timeout_us,
  output logic [3:0]              cfg_ba_rate,
  output logic [9:0]              cfg_ba_dur_us,
  output logic [NUM_VIF*48-1:0]   cfg_bssid,

  output logic                    eng_wr_valid,
  output logic [5:0]              eng_wr_engine,
  output logic [31:0]             eng_wr_data,
  input  logic [NE*32-1:0]        eng_cfg,

  output logic [5:0]              stat_engine,
  input  logic [31:0]             stat_data,
  input  logic [31:0]             core_status,
  input  logic [15:0]             cnt_ba_dropped,
  input  logic [15:0]             cnt_collisions,
  output logic                    cnt_clear,

  output logic                    sb_req_toggle,
  output logic                    sb_req_write,
  output logic [7:0]              sb_req_index,
  output logic [12:0]             sb_req_wdata,
  input  logic                    sb_rsp_toggle,
  input  logic [12:0]             sb_rsp_rdata,
  input  logic [63:0]             sb_rsp_bitmap,

  output logic                    core_wake
);

  // word addresses
  localparam logic [9:0] ADDR_ID        = 10'h000;
  localparam logic [9:0] ADDR_CTRL      = 10'h001;
  localparam logic [9:0] ADDR_US_DIV    = 10'h002;
  localparam logic [9:0] ADDR_TIMING    = 10'h003;
  localparam logic [9:0] ADDR_BA_VECTOR = 10'h004;
  localparam logic [9:0] ADDR_COUNTERS  = 10'h005;
  localparam logic [9:0] ADDR_STATUS    = 10'h006;
  localparam logic [9:0] ADDR_BSSID     = 10'h010;
  localparam logic [9:0] ADDR_ENG       = 10'h040;
  localparam logic [9:0] ADDR_SB_CMD    = 10'h100;
  localparam logic [9:0] ADDR_SB_WDATA  = 10'h101;
  localparam logic [9:0] ADDR_SB_RDATA  = 10'h102;
  localparam logic [9:0] ADDR_SB_RBM_LO = 10'h103;
  localparam logic [9:0] ADDR_SB_RBM_HI = 10'h104;

  localparam logic [31:0] ID_VALUE = 32'h4544_4341;

  // revision of the part, read in STATUS bits 31:24: 0 on release 1.2,
  // 1 from release 1.3 on (CTRL.TX_HOLD)
  localparam logic [7:0] REVISION = 8'd1;

  // handshake state, clocked every cycle
  logic running;
  logic aw_held;
  logic w_held;
  logic read_wait;
  logic sb_rsp_seen;

  // Gates that cover reset flops stay open while the reset is held, so the
  // flops clear even when the reset was low from time zero and never fell.
  logic front_clk;
  logic regs_clk;
  logic pulse_clk;
  logic sb_clk;

  logic front_en;
  logic pulse_en;
  logic sb_en;
  logic unit_clk;

  // front end data
  logic [11:0] awaddr_held;
  logic [31:0] wdata_held;
  logic        read_stat;

  // write commit
  logic        write_go;
  logic [9:0]  write_addr;
  logic [31:0] write_data;
  logic        read_go;
  logic [9:0]  read_addr;

  // scoreboard window
  logic        sb_waiting;
  logic        sb_busy;
  logic [12:0] sb_wdata_reg;
  logic [12:0] sb_rdata_reg;
  logic [63:0] sb_bitmap_reg;

  logic [31:0] read_value;

  assign bresp = 2'b00;
  assign rresp = 2'b00;

  assign awready = running & ~aw_held & ~bvalid;
  assign wready  = running & ~w_held & ~bvalid;
  assign arready = running & ~read_wait & ~rvalid;

  assign write_go   = running & ~bvalid & (aw_held | awvalid) & (w_held | wvalid);
  assign write_addr = aw_held ? awaddr_held[11:2] : awaddr[11:2];
  assign write_data = w_held ? wdata_held : wdata;
  assign read_go    = arvalid & arready;
  assign read_addr  = araddr[11:2];

  // address decode
  function automatic logic in_eng(input logic [9:0] addr);
    return addr >= ADDR_ENG && addr < ADDR_ENG + 10'(2 * NE);
  endfunction

  function automatic logic in_bssid(input logic [9:0] addr);
    return addr >= ADDR_BSSID && addr < ADDR_BSSID + 10'(2 * NUM_VIF);
  endfunction

  function automatic logic [5:0] eng_index(input logic [9:0] addr);
    return 6'((addr - ADDR_ENG) >> 1);
  endfunction

  function automatic logic [4:0] vif_index(input logic [9:0] addr);
    return 5'((addr - ADDR_BSSID) >> 1);
  endfunction

  // handshake flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      aw_held     <= 1'b0;
      w_held      <= 1'b0;
      bvalid      <= 1'b0;
      read_wait   <= 1'b0;
      rvalid      <= 1'b0;
      sb_rsp_seen <= 1'b0;
    end else begin
      running     <= 1'b1;
      sb_rsp_seen <= sb_rsp_toggle;

      if (write_go) begin
        aw_held <= 1'b0;
        w_held  <= 1'b0;
        bvalid  <= 1'b1;
      end else begin
        if (awvalid && awready) begin
          aw_held <= 1'b1;
        end
        if (wvalid && wready) begin
          w_held <= 1'b1;
        end
        if (bvalid && bready) begin
          bvalid <= 1'b0;
        end
      end

      if (read_go) begin
        read_wait <= 1'b1;
      end else if (read_wait) begin
        read_wait <= 1'b0;
        rvalid    <= 1'b1;
      end else if (rvalid && rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  // front end data
  assign front_en = (awvalid & awready) | (wvalid & wready) | read_go | read_wait | ~rst_n;

  clock_gate u_gate_front (.clk(unit_clk), .en(front_en), .scan_en(scan_en), .gclk(front_clk));

  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      awaddr_held <= '0;
      wdata_held  <= '0;
      read_stat   <= 1'b0;
      stat_engine <= '0;
      rdata       <= '0;
    end else begin
      if (awvalid && awready) begin
        awaddr_held <= awaddr;
      end
      if (wvalid && wready) begin
        wdata_held <= wdata;
      end
      if (read_go) begin
        read_stat <= in_eng(read_addr) & read_addr[0];
        rdata     <= read_value;
        if (in_eng(read_addr)) begin
          stat_engine <= eng_index(read_addr);
        end
      end else if (read_wait && read_stat) begin
        rdata <= stat_data;
      end
    end
  end

  // global registers
  logic regs_en;

  assign regs_en = write_go | ~rst_n;

  clock_gate u_gate_regs (.clk(unit_clk), .en(regs_en), .scan_en(scan_en), .gclk(regs_clk));

  always_ff @(posedge regs_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable          <= 1'b0;
      cfg_us_div          <= 8'd119;
      cfg_slot_us         <= 6'd9;
      cfg_sifs_us         <= 6'd16;
      cfg_resp_timeout_us <= 10'd60;
      cfg_ba_rate         <= 4'd4;
      cfg_ba_dur_us       <= 10'd32;
      cfg_bssid           <= '0;
      sb_wdata_reg        <= '0;
    end else if (write_go) begin
      case (write_addr)
        ADDR_CTRL: begin
          cfg_enable <= write_data[0];
        end
        ADDR_US_DIV: begin
          cfg_us_div <= write_data[7:0];
        end
        ADDR_TIMING: begin
          cfg_slot_us         <= write_data[5:0];
          cfg_sifs_us         <= write_data[13:8];
          cfg_resp_timeout_us <= write_data[25:16];
        end
        ADDR_BA_VECTOR: begin
          cfg_ba_rate   <= write_data[3:0];
          cfg_ba_dur_us <= write_data[25:16];
        end
        ADDR_SB_WDATA: begin
          sb_wdata_reg <= write_data[12:0];
        end
        // Write each VIF's slice at a constant offset. Synthesis turns a
        // computed offset into a wide shifted select that the netlist
        // simulation reads as zero.
        default: begin
          for (int v = 0; v < NUM_VIF; v++) begin
            if (in_bssid(write_addr) && vif_index(write_addr) == 5'(v)) begin
              if (write_addr[0]) begin
                cfg_bssid[v*48 + 32 +: 16] <= write_data[15:0];
              end else begin
                cfg_bssid[v*48 +: 32] <= write_data;
              end
            end
          end
        end
      endcase
    end
  end

  // engine configuration bus and counter clear
  assign pulse_en = write_go | eng_wr_valid | cnt_clear | ~rst_n;

  clock_gate u_gate_pulse (.clk(unit_clk), .en(pulse_en), .scan_en(scan_en), .gclk(pulse_clk));

  always_ff @(posedge pulse_clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_wr_valid  <= 1'b0;
      eng_wr_engine <= '0;
      eng_wr_data   <= '0;
      cnt_clear     <= 1'b0;
    end else begin
      eng_wr_valid <= write_go & in_eng(write_addr) & ~write_addr[0];
      cnt_clear    <= write_go & (write_addr == ADDR_COUNTERS);
      if (write_go && in_eng(write_addr) && !write_addr[0]) begin
        eng_wr_engine <= eng_index(write_addr);
        eng_wr_data   <= {write_data[31], 7'b0, write_data[23:0]};
      end
    end
  end

  // scoreboard window
  assign sb_busy = (sb_req_toggle != sb_rsp_seen) | sb_waiting;
  assign sb_en   = write_go | sb_waiting | ~rst_n;

  // unit gate of the register file, above its four gates
  clock_gate u_gate_unit (.clk(clk), .en(front_en | regs_en | pulse_en | sb_en | core_wake), .scan_en(scan_en),
                          .gclk(unit_clk));

  // Core units read the global registers, the pulses and the scoreboard
  // window, so an edge that may change them opens the core gate for the
  // following csr_clk cycle. The enables themselves can't go to core_clk
  // flops: a write commits on AXI inputs that arrive late in the csr_clk
  // cycle, after the core_clk edge in its middle.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_wake <= 1'b0;
    end else begin
      core_wake <= regs_en | pulse_en | sb_en;
    end
  end

  clock_gate u_gate_sb (.clk(unit_clk), .en(sb_en), .scan_en(scan_en), .gclk(sb_clk));

  // CTRL.TX_HOLD, added in revision 1 as a change in metal only: a spare
  // flop on the unit clock, which runs on every write, so it takes the
  // write's enable in its data path. The arbiter reads it at slot
  // boundaries on core_clk, whose edges include every csr_clk edge.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_tx_hold <= 1'b0;
    end else if (write_go && write_addr == ADDR_CTRL) begin
      cfg_tx_hold <= write_data[1];
    end
  end

  always_ff @(posedge sb_clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_req_toggle <= 1'b0;
      sb_req_write  <= 1'b0;
      sb_req_index  <= '0;
      sb_req_wdata  <= '0;
      sb_waiting    <= 1'b0;
      sb_rdata_reg  <= '0;
      sb_bitmap_reg <= '0;
    end else begin
      if (write_go && write_addr == ADDR_SB_CMD && !sb_busy) begin
        sb_req_toggle <= ~sb_req_toggle;
        sb_req_write  <= write_data[31];
        sb_req_index  <= write_data[7:0];
        sb_req_wdata  <= sb_wdata_reg;
        sb_waiting    <= 1'b1;
      end else if (sb_waiting && sb_req_toggle == sb_rsp_seen) begin
        sb_waiting <= 1'b0;
        if (!sb_req_write) begin
          sb_rdata_reg  <= sb_rsp_rdata;
          sb_bitmap_reg <= sb_rsp_bitmap;
        end
      end
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    case (read_addr)
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_CTRL:      read_value = {30'b0, cfg_tx_hold, cfg_enable};
      ADDR_US_DIV:    read_value = {24'b0, cfg_us_div};
      ADDR_TIMING:    read_value = {6'b0, cfg_resp_timeout_us, 2'b0, cfg_sifs_us, 2'b0, cfg_slot_us};
      ADDR_BA_VECTOR: read_value = {6'b0, cfg_ba_dur_us, 12'b0, cfg_ba_rate};
      ADDR_COUNTERS:  read_value = {cnt_collisions, cnt_ba_dropped};
      ADDR_STATUS:    read_value = {REVISION, 16'b0, core_status[7:0]};
      ADDR_SB_CMD:    read_value = {sb_req_write, sb_busy, 22'b0, sb_req_index};
      ADDR_SB_WDATA:  read_value = {19'b0, sb_wdata_reg};
      ADDR_SB_RDATA:  read_value = {19'b0, sb_rdata_reg};
      ADDR_SB_RBM_LO: read_value = sb_bitmap_reg[31:0];
      ADDR_SB_RBM_HI: read_value = sb_bitmap_reg[63:32];
      default: begin
        if (in_bssid(read_addr)) begin
          if (read_addr[0]) begin
            read_value = {16'b0, cfg_bssid[vif_index(read_addr)*48 + 32 +: 16]};
          end else begin
            read_value = cfg_bssid[vif_index(read_addr)*48 +: 32];
          end
        end else if (in_eng(read_addr) && !read_addr[0]) begin
          read_value = eng_cfg[eng_index(read_addr)*32 +: 32];
        end
      end
    endcase
  end

  logic unused;
  assign unused = ^{wstrb, core_status[31:8], awaddr_held[1:0], araddr[1:0]};

endmodule
