// AXI4-Lite register file on cfg_clk. Address and data are held in flops on
// acceptance; a held write executes in the next cycle and a held read executes
// one cycle after that, so a write accepted with a read is done first and core
// values are read as they stand three core edges after the read handshake.
// Error flags are sticky bits on core_clk, cleared from cfg_clk in exactly one
// core cycle; a CTRL write reaches the core the same way.

module rss_regs #(
  parameter logic [9:0] STREAM_MIN_RESET = 10'd248
) (
  input  logic        cfg_clk,
  input  logic        cfg_reset_n,
  input  logic        core_clk,
  input  logic        core_reset_n,

  // AXI4-Lite write address
  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,

  // AXI4-Lite write data
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,

  // AXI4-Lite write response
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,

  // AXI4-Lite read address
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,

  // AXI4-Lite read data
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // Configuration, cfg_clk flops
  output logic        control_enable,
  output logic        control_spill_enable,
  output logic [39:0] spill_base_address,
  output logic [39:0] node_base_address,
  output logic [9:0]  stream_min,
  output logic [7:0]  age_limit,
  output logic [7:0]  release_cycles,
  output logic [6:0]  spill_low,
  output logic [9:0]  spill_max,
  output logic        control_write,

  // Errors, core_clk
  input  logic [2:0]  error_set,
  output logic [2:0]  error_flags,

  // Status and counters, core_clk flops
  input  logic        status_core_running,
  input  logic        status_noc_in_reset,
  input  logic        status_core_in_reset,
  input  logic [7:0]  status_current_treelet,
  input  logic        status_current_valid,
  input  logic [7:0]  status_free_blocks,
  input  logic [31:0] count_rays_in,
  input  logic [31:0] count_rays_out,
  input  logic [31:0] count_rays_spilled,
  input  logic [31:0] count_rays_read_back,
  input  logic [31:0] count_rays_lost,
  input  logic [31:0] count_node_fetches,
  input  logic [31:0] count_write_errors,
  input  logic [31:0] count_fetch_errors,
  input  logic [31:0] count_streams
);

  // Word addresses
  localparam logic [9:0] ADDRESS_ID             = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL           = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS         = 10'h002;
  localparam logic [9:0] ADDRESS_ERROR          = 10'h003;
  localparam logic [9:0] ADDRESS_SPILL_BASE_LO  = 10'h004;
  localparam logic [9:0] ADDRESS_SPILL_BASE_HI  = 10'h005;
  localparam logic [9:0] ADDRESS_NODE_BASE_LO   = 10'h006;
  localparam logic [9:0] ADDRESS_NODE_BASE_HI   = 10'h007;
  localparam logic [9:0] ADDRESS_STREAM_MIN     = 10'h008;
  localparam logic [9:0] ADDRESS_AGE_LIMIT      = 10'h009;
  localparam logic [9:0] ADDRESS_RELEASE        = 10'h00A;
  localparam logic [9:0] ADDRESS_SPILL_LOW      = 10'h00B;
  localparam logic [9:0] ADDRESS_SPILL_MAX      = 10'h00C;
  localparam logic [9:0] ADDRESS_RAYS_IN        = 10'h010;
  localparam logic [9:0] ADDRESS_RAYS_OUT       = 10'h011;
  localparam logic [9:0] ADDRESS_RAYS_SPILLED   = 10'h012;
  localparam logic [9:0] ADDRESS_RAYS_READ_BACK = 10'h013;
  localparam logic [9:0] ADDRESS_RAYS_LOST      = 10'h014;
  localparam logic [9:0] ADDRESS_NODE_FETCHES   = 10'h015;
  localparam logic [9:0] ADDRESS_WRITE_ERRORS   = 10'h016;
  localparam logic [9:0] ADDRESS_FETCH_ERRORS   = 10'h017;
  localparam logic [9:0] ADDRESS_STREAMS        = 10'h018;

  localparam logic [31:0] IDENTIFIER = 32'h5253_0001;
  localparam logic [1:0]  RESPONSE_OKAY = 2'b00;

  logic cfg_reset;

  assign cfg_reset = ~cfg_reset_n;

  // Write address and data holding
  logic        write_address_held;
  logic [9:0]  write_address;
  logic        write_data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_address_take;
  logic        write_data_take;
  logic        write_execute;
  logic        write_address_held_next;
  logic        write_data_held_next;
  logic        write_response_next;

  assign write_address_take = s_axil_awvalid & s_axil_awready;

  assign write_data_take = s_axil_wvalid & s_axil_wready;

  // Nothing is accepted while a response waits, so a held pair always executes
  assign write_execute = write_address_held & write_data_held;

  assign write_address_held_next = (write_address_held | write_address_take) & ~write_execute;

  assign write_data_held_next = (write_data_held | write_data_take) & ~write_execute;

  assign write_response_next = write_execute | (s_axil_bvalid & ~s_axil_bready);

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
      s_axil_awready     <= 1'b0;
      s_axil_wready      <= 1'b0;
      s_axil_bvalid      <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held    <= write_data_held_next;
      s_axil_awready     <= ~write_address_held_next & ~write_response_next;
      s_axil_wready      <= ~write_data_held_next & ~write_response_next;
      s_axil_bvalid      <= write_response_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (write_address_take) begin
      write_address <= s_axil_awaddr[11:2];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (write_data_take) begin
      write_data   <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  assign s_axil_bresp = RESPONSE_OKAY;

  // Byte-masked write of each register
  logic [31:0] byte_mask;
  logic [31:0] control_register;
  logic [31:0] spill_base_low_register;
  logic [31:0] spill_base_high_register;
  logic [31:0] node_base_low_register;
  logic [31:0] node_base_high_register;
  logic [31:0] stream_min_register;
  logic [31:0] age_limit_register;
  logic [31:0] release_register;
  logic [31:0] spill_low_register;
  logic [31:0] spill_max_register;

  assign byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  function automatic logic [31:0] merge(
    input logic [31:0] current,
    input logic [31:0] incoming,
    input logic [31:0] strobe_mask,
    input logic [31:0] field_mask
  );
    logic [31:0] written;
    written = (incoming & strobe_mask) | (current & ~strobe_mask);
    return written & field_mask;
  endfunction

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      control_register         <= 32'h0000_0002;
      spill_base_low_register  <= '0;
      spill_base_high_register <= '0;
      node_base_low_register   <= '0;
      node_base_high_register  <= '0;
      stream_min_register      <= {22'd0, STREAM_MIN_RESET};
      age_limit_register       <= 32'd64;
      release_register         <= 32'd64;
      spill_low_register       <= 32'd16;
      spill_max_register       <= 32'd16;
    end else if (write_execute) begin
      case (write_address)
        ADDRESS_CTRL          : control_register         <= merge(control_register, write_data, byte_mask, 32'h0000_0003);
        ADDRESS_SPILL_BASE_LO : spill_base_low_register  <= merge(spill_base_low_register, write_data, byte_mask, 32'hFFFF_0000);
        ADDRESS_SPILL_BASE_HI : spill_base_high_register <= merge(spill_base_high_register, write_data, byte_mask, 32'h0000_00FF);
        ADDRESS_NODE_BASE_LO  : node_base_low_register   <= merge(node_base_low_register, write_data, byte_mask, 32'hFFFF_F000);
        ADDRESS_NODE_BASE_HI  : node_base_high_register  <= merge(node_base_high_register, write_data, byte_mask, 32'h0000_00FF);
        ADDRESS_STREAM_MIN    : stream_min_register      <= merge(stream_min_register, write_data, byte_mask, 32'h0000_03FF);
        ADDRESS_AGE_LIMIT     : age_limit_register       <= merge(age_limit_register, write_data, byte_mask, 32'h0000_00FF);
        ADDRESS_RELEASE       : release_register         <= merge(release_register, write_data, byte_mask, 32'h0000_00FF);
        ADDRESS_SPILL_LOW     : spill_low_register       <= merge(spill_low_register, write_data, byte_mask, 32'h0000_007F);
        ADDRESS_SPILL_MAX     : spill_max_register       <= merge(spill_max_register, write_data, byte_mask, 32'h0000_03FF);
        default               : ;
      endcase
    end
  end

  assign control_enable       = control_register[0];
  assign control_spill_enable = control_register[1];
  assign spill_base_address   = {spill_base_high_register[7:0], spill_base_low_register[31:16], 16'h0000};
  assign node_base_address    = {node_base_high_register[7:0], node_base_low_register[31:12], 12'h000};
  assign stream_min           = stream_min_register[9:0];
  assign age_limit            = age_limit_register[7:0];
  assign release_cycles       = release_register[7:0];
  assign spill_low            = spill_low_register[6:0];
  assign spill_max            = spill_max_register[9:0];

  // Error clear request, one cfg cycle
  logic [2:0] error_clear_request;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      error_clear_request <= 3'b000;
    end else if (write_execute & (write_address == ADDRESS_ERROR) & write_strobe[0]) begin
      error_clear_request <= write_data[2:0];
    end else begin
      error_clear_request <= 3'b000;
    end
  end

  // CTRL write request, one cfg cycle
  logic control_write_request;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      control_write_request <= 1'b0;
    end else begin
      control_write_request <= write_execute & (write_address == ADDRESS_CTRL) & write_strobe[0];
    end
  end

  // cfg_clk phase seen from core_clk. The toggle flips on every cfg edge, so
  // it differs from its core copy only in the first core cycle of each cfg
  // cycle, which is where a clear request acts.
  logic cfg_toggle;
  logic cfg_toggle_in_core;
  logic first_core_cycle;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      cfg_toggle <= 1'b0;
    end else begin
      cfg_toggle <= ~cfg_toggle;
    end
  end

  always_ff @(posedge core_clk) begin
    cfg_toggle_in_core <= cfg_toggle;
  end

  assign first_core_cycle = cfg_toggle ^ cfg_toggle_in_core;

  // Sticky error bits, a set in the clearing cycle wins. They are core
  // registers, so a cfg reset alone leaves them as they are.
  logic [2:0] error_clear;

  assign error_clear = error_clear_request & {3{first_core_cycle}};

  assign control_write = control_write_request & first_core_cycle;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      error_flags <= 3'b000;
    end else begin
      error_flags <= error_set | (error_flags & ~error_clear);
    end
  end

  // Read address holding
  logic       read_address_held;
  logic       read_address_waited;
  logic [9:0] read_address;
  logic       read_address_take;
  logic       read_execute;
  logic       read_address_held_next;
  logic       read_data_next;

  assign read_address_take = s_axil_arvalid & s_axil_arready;

  // A read waits one cycle, so a write accepted with it is done first
  assign read_execute = read_address_waited & ~s_axil_rvalid;

  assign read_address_held_next = (read_address_held | read_address_take) & ~read_execute;

  assign read_data_next = read_execute | (s_axil_rvalid & ~s_axil_rready);

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      read_address_held <= 1'b0;
      read_address_waited <= 1'b0;
      s_axil_arready    <= 1'b0;
      s_axil_rvalid     <= 1'b0;
    end else begin
      read_address_held <= read_address_held_next;
      read_address_waited <= read_address_held & read_address_held_next;
      s_axil_arready    <= ~read_address_held_next & ~read_data_next;
      s_axil_rvalid     <= read_data_next;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (read_address_take) begin
      read_address <= s_axil_araddr[11:2];
    end
  end

  // Read multiplexer; status and counters are core_clk flops read on a
  // timed path, whole in one cfg edge
  logic [31:0] status_word;
  logic [31:0] read_value;

  assign status_word = {1'b0, status_free_blocks[7:1], 7'd0, status_current_valid, status_current_treelet, 5'd0, status_core_in_reset, status_noc_in_reset, status_core_running};

  always_comb begin
    case (read_address)
      ADDRESS_ID             : read_value = IDENTIFIER;
      ADDRESS_CTRL           : read_value = control_register;
      ADDRESS_STATUS         : read_value = status_word;
      ADDRESS_ERROR          : read_value = {29'd0, error_flags};
      ADDRESS_SPILL_BASE_LO  : read_value = spill_base_low_register;
      ADDRESS_SPILL_BASE_HI  : read_value = spill_base_high_register;
      ADDRESS_NODE_BASE_LO   : read_value = node_base_low_register;
      ADDRESS_NODE_BASE_HI   : read_value = node_base_high_register;
      ADDRESS_STREAM_MIN     : read_value = stream_min_register;
      ADDRESS_AGE_LIMIT      : read_value = age_limit_register;
      ADDRESS_RELEASE        : read_value = release_register;
      ADDRESS_SPILL_LOW      : read_value = spill_low_register;
      ADDRESS_SPILL_MAX      : read_value = spill_max_register;
      ADDRESS_RAYS_IN        : read_value = count_rays_in;
      ADDRESS_RAYS_OUT       : read_value = count_rays_out;
      ADDRESS_RAYS_SPILLED   : read_value = count_rays_spilled;
      ADDRESS_RAYS_READ_BACK : read_value = count_rays_read_back;
      ADDRESS_RAYS_LOST      : read_value = count_rays_lost;
      ADDRESS_NODE_FETCHES   : read_value = count_node_fetches;
      ADDRESS_WRITE_ERRORS   : read_value = count_write_errors;
      ADDRESS_FETCH_ERRORS   : read_value = count_fetch_errors;
      ADDRESS_STREAMS        : read_value = count_streams;
      default                : read_value = 32'd0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      s_axil_rdata <= '0;
    end else if (read_execute) begin
      s_axil_rdata <= read_value;
    end
  end

  assign s_axil_rresp = RESPONSE_OKAY;

endmodule
