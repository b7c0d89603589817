// AXI4-Lite register file on axi_clk.
// The slave holds one write and one read at a time and executes one access per cycle, the write first when
// both are pending. Configuration registers live here and drive the core units directly. Core-side
// registers are reached through a four-phase level handshake with core_csr, which is refused while the
// core domain is in reset and cancelled when that reset rises during the wait.
module axi_regs #(
  parameter int MEM_TAPS = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  output logic        cfg_mod16,
  output logic [11:0] cfg_cfr_level,
  output logic [3:0]  cfg_rls_k,
  output logic [3:0]  cfg_rls_p0,

  output logic        creq,
  output logic        creq_we,
  output logic [11:2] creq_addr,
  output logic [31:0] creq_wdata,
  input  logic        cack,
  input  logic        cack_err,
  input  logic [31:0] cack_rdata,
  input  logic [6:0]  sticky_status
);

  localparam int COEFS = 3 * MEM_TAPS;

  // Metal revision. Each bit is a flop whose D input the layout ties with a cell of its own, so that a change on
  // the metal layers alone can set it. A constant here would be folded into the read logic by synthesis.
  logic [3:0] metal_revision;

  always_ff @(posedge clk) begin
    metal_revision <= 4'd0;
  end

  // Write fields of each register, so that every other data bit gets SLVERR
  localparam logic [31:0] FIELDS_DELAYS = (MEM_TAPS == 1) ? 32'h0000_000F
                                        : (MEM_TAPS == 2) ? 32'h0000_0F0F
                                        : 32'h000F_0F0F;
  localparam logic [31:0] FIELDS_COEF   = 32'h3FFF_3FFF;

  // Legal RLS settings, which the update engine's formats cover
  localparam int RLS_K_MIN   = 8;
  localparam int RLS_K_MAX   = 15;
  localparam int RLS_P0_MIN  = 0;
  localparam int RLS_P0_MAX  = 9;
  localparam logic [3:0] RLS_K_RESET  = 4'd10;
  localparam logic [3:0] RLS_P0_RESET = 4'd8;

  localparam logic [31:0] ID_VALUE = 32'h5444_5044;
  localparam logic [7:0]  RELEASE_MAJOR = 8'd1;
  localparam logic [7:0]  RELEASE_MINOR = 8'd3;
  localparam logic [31:0] STATUS_IN_RESET = 32'h0000_0008;
  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // Word addresses
  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_CONFIG        = 10'h001;
  localparam logic [9:0] ADDR_CFR_LEVEL     = 10'h002;
  localparam logic [9:0] ADDR_RLS_CONFIG    = 10'h003;
  localparam logic [9:0] ADDR_CONTROL       = 10'h004;
  localparam logic [9:0] ADDR_STATUS        = 10'h005;
  localparam logic [9:0] ADDR_IRQ_ENABLE    = 10'h006;
  localparam logic [9:0] ADDR_FB_DELAY      = 10'h007;
  localparam logic [9:0] ADDR_UPDATE_CYCLES = 10'h008;
  localparam logic [9:0] ADDR_CAPTURE_ADDR  = 10'h009;
  localparam logic [9:0] ADDR_REVISION      = 10'h00A;
  localparam logic [9:0] ADDR_STAGED_DELAYS = 10'h010;
  localparam logic [9:0] ADDR_ACTIVE_DELAYS = 10'h011;

  // Channel registers
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [1:0]  bresp_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic [11:0] awaddr_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic [11:0] araddr_q;

  // Core request state
  logic core_busy;

  // Configuration
  logic        mod16_q;
  logic [11:0] cfr_level_q;
  logic [3:0]  rls_k_q;
  logic [3:0]  rls_p0_q;
  logic [6:0]  irq_enable_q;
  logic        irq_q;

  assign s_axi_awready = awready_q & ~rst;
  assign s_axi_wready  = wready_q & ~rst;
  assign s_axi_arready = arready_q & ~rst;
  assign s_axi_bvalid  = bvalid_q;
  assign s_axi_bresp   = bresp_q;
  assign s_axi_rvalid  = rvalid_q;
  assign s_axi_rresp   = rresp_q;
  assign s_axi_rdata   = rdata_q;
  assign irq           = irq_q;

  assign cfg_mod16     = mod16_q;
  assign cfg_cfr_level = cfr_level_q;
  assign cfg_rls_k     = rls_k_q;
  assign cfg_rls_p0    = rls_p0_q;

  // Pending accesses
  logic write_pending;
  logic read_pending;
  logic pick_write;
  logic pick_read;

  assign write_pending = ~awready_q & ~wready_q & ~bvalid_q & ~(core_busy & creq_we);
  assign read_pending  = ~arready_q & ~rvalid_q & ~(core_busy & ~creq_we);
  assign pick_write    = ~core_busy & write_pending;
  assign pick_read     = ~core_busy & ~write_pending & read_pending;

  // Address decode of the picked access
  logic [11:0] addr;
  logic [9:0]  word;
  logic        is_local;
  logic        is_core;
  logic        is_read_only;
  logic        is_status;
  logic        is_coef;
  logic        coef_in_range;
  logic [31:0] fields;
  logic        rls_legal;
  logic        static_error;

  assign addr          = pick_write ? awaddr_q : araddr_q;
  assign word          = addr[11:2];
  assign is_coef       = (word[9:5] == 5'b00001);
  assign coef_in_range = int'(word[3:0]) < COEFS;
  assign is_status     = (word == ADDR_STATUS);

  always_comb begin
    is_local     = 1'b0;
    is_core      = 1'b0;
    is_read_only = 1'b0;
    fields       = FIELDS_COEF;
    case (word)
      ADDR_ID, ADDR_REVISION: begin
        is_local     = 1'b1;
        is_read_only = 1'b1;
      end
      ADDR_CONFIG: begin
        is_local = 1'b1;
        fields   = 32'h0000_0001;
      end
      ADDR_CFR_LEVEL: begin
        is_local = 1'b1;
        fields   = 32'h0000_0FFF;
      end
      ADDR_RLS_CONFIG: begin
        is_local = 1'b1;
        fields   = 32'h0000_0F0F;
      end
      ADDR_IRQ_ENABLE: begin
        is_local = 1'b1;
        fields   = 32'h0000_7F00;
      end
      ADDR_CONTROL: begin
        is_core = 1'b1;
        fields  = 32'h0000_000F;
      end
      ADDR_STATUS: begin
        is_core = 1'b1;
        fields  = 32'h0000_7F1F;
      end
      ADDR_FB_DELAY: begin
        is_core = 1'b1;
        fields  = 32'h003F_03FF;
      end
      ADDR_CAPTURE_ADDR: begin
        is_core = 1'b1;
        fields  = 32'h0000_11FF;
      end
      ADDR_STAGED_DELAYS: begin
        is_core = 1'b1;
        fields  = FIELDS_DELAYS;
      end
      ADDR_UPDATE_CYCLES, ADDR_ACTIVE_DELAYS, 10'h00C, 10'h00D, 10'h00E, 10'h00F: begin
        is_core      = 1'b1;
        is_read_only = 1'b1;
      end
      default: begin
        is_core      = is_coef & coef_in_range;
        is_read_only = word[4];
      end
    endcase
  end

  assign rls_legal = (int'(wdata_q[3:0]) >= RLS_K_MIN) & (int'(wdata_q[3:0]) <= RLS_K_MAX)
                   & (int'(wdata_q[11:8]) >= RLS_P0_MIN) & (int'(wdata_q[11:8]) <= RLS_P0_MAX);

  assign static_error = (addr[1:0] != 2'b00)
                      | ~(is_local | is_core)
                      | (pick_write & (wstrb_q != 4'hF))
                      | (pick_write & ((wdata_q & ~fields) != 32'd0))
                      | (pick_write & is_read_only)
                      | (pick_write & (word == ADDR_RLS_CONFIG) & ~rls_legal);

  // Execution decisions
  logic local_access;
  logic core_refused;
  logic core_start;
  logic core_end;
  logic core_cancel;
  logic status_in_reset;
  logic finish_write;
  logic finish_read;
  logic finish_error;
  logic [31:0] finish_rdata;
  logic [31:0] local_rdata;

  assign local_access    = (pick_write | pick_read) & ~static_error & is_local;
  assign core_refused    = (pick_write | pick_read) & ~static_error & is_core & core_rst;
  assign core_start      = (pick_write | pick_read) & ~static_error & is_core & ~core_rst & ~cack;
  assign core_cancel     = core_busy & core_rst;
  assign core_end        = core_busy & (core_rst | cack);

  // A STATUS read during core reset still answers, so that CORE_IN_RESET can be seen
  assign status_in_reset = core_busy ? (~creq_we & (creq_addr == ADDR_STATUS)) : (pick_read & is_status);

  assign finish_write = core_busy ? (core_end & creq_we) : (pick_write & (static_error | local_access | core_refused));
  assign finish_read  = core_busy ? (core_end & ~creq_we) : (pick_read & (static_error | local_access | core_refused));

  always_comb begin
    case (word)
      ADDR_ID:         local_rdata = ID_VALUE;
      ADDR_REVISION:   local_rdata = {RELEASE_MAJOR, RELEASE_MINOR, 6'd0, 2'(MEM_TAPS), 4'd0, metal_revision};
      ADDR_CONFIG:     local_rdata = {31'd0, mod16_q};
      ADDR_CFR_LEVEL:  local_rdata = {20'd0, cfr_level_q};
      ADDR_RLS_CONFIG: local_rdata = {20'd0, rls_p0_q, 4'd0, rls_k_q};
      default:         local_rdata = {17'd0, irq_enable_q, 8'd0};
    endcase
  end

  always_comb begin
    if (core_cancel | core_refused) begin
      finish_error = ~status_in_reset;
      finish_rdata = status_in_reset ? STATUS_IN_RESET : 32'd0;
    end else if (core_busy) begin
      finish_error = cack_err;
      finish_rdata = cack_err ? 32'd0 : cack_rdata;
    end else begin
      finish_error = static_error;
      finish_rdata = static_error ? 32'd0 : local_rdata;
    end
  end

  // Write channel
  always_ff @(posedge clk) begin
    if (rst) begin
      awready_q <= 1'b1;
      wready_q  <= 1'b1;
      bvalid_q  <= 1'b0;
      bresp_q   <= RESP_OKAY;
    end else begin
      if (s_axi_awvalid & awready_q)
        awready_q <= 1'b0;
      if (s_axi_wvalid & wready_q)
        wready_q <= 1'b0;
      if (finish_write) begin
        bvalid_q <= 1'b1;
        bresp_q  <= finish_error ? RESP_SLVERR : RESP_OKAY;
      end
      if (bvalid_q & s_axi_bready) begin
        bvalid_q  <= 1'b0;
        awready_q <= 1'b1;
        wready_q  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_awvalid & s_axi_awready)
      awaddr_q <= s_axi_awaddr;
    if (s_axi_wvalid & s_axi_wready) begin
      wdata_q <= s_axi_wdata;
      wstrb_q <= s_axi_wstrb;
    end
  end

  // Read channel
  always_ff @(posedge clk) begin
    if (rst) begin
      arready_q <= 1'b1;
      rvalid_q  <= 1'b0;
      rresp_q   <= RESP_OKAY;
    end else begin
      if (s_axi_arvalid & arready_q)
        arready_q <= 1'b0;
      if (finish_read) begin
        rvalid_q <= 1'b1;
        rresp_q  <= finish_error ? RESP_SLVERR : RESP_OKAY;
      end
      if (rvalid_q & s_axi_rready) begin
        rvalid_q  <= 1'b0;
        arready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_arvalid & s_axi_arready)
      araddr_q <= s_axi_araddr;
    if (finish_read)
      rdata_q <= finish_rdata;
  end

  // Core handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      core_busy <= 1'b0;
      creq      <= 1'b0;
    end else if (core_start) begin
      core_busy <= 1'b1;
      creq      <= 1'b1;
    end else if (core_end) begin
      core_busy <= 1'b0;
      creq      <= 1'b0;
    end
  end

  // The core side uses no bit 15, 30 or 31 of a request, so they are not kept.
  logic [29:16] creq_wdata_high;
  logic [14:0]  creq_wdata_low;

  always_ff @(posedge clk) begin
    if (core_start) begin
      creq_we         <= pick_write;
      creq_addr       <= word;
      creq_wdata_high <= wdata_q[29:16];
      creq_wdata_low  <= wdata_q[14:0];
    end
  end

  assign creq_wdata = {2'b00, creq_wdata_high, 1'b0, creq_wdata_low};

  // Configuration registers
  logic local_write;

  assign local_write = local_access & pick_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      mod16_q      <= 1'b0;
      cfr_level_q  <= 12'hFFF;
      rls_k_q      <= RLS_K_RESET;
      rls_p0_q     <= RLS_P0_RESET;
      irq_enable_q <= 7'd0;
    end else if (local_write) begin
      case (word)
        ADDR_CONFIG:     mod16_q <= wdata_q[0];
        ADDR_CFR_LEVEL:  cfr_level_q <= wdata_q[11:0];
        ADDR_RLS_CONFIG: begin
          rls_k_q  <= wdata_q[3:0];
          rls_p0_q <= wdata_q[11:8];
        end
        default:         irq_enable_q <= wdata_q[14:8];
      endcase
    end
  end

  // Interrupt
  always_ff @(posedge clk) begin
    if (rst)
      irq_q <= 1'b0;
    else
      irq_q <= |(sticky_status & irq_enable_q);
  end

endmodule
