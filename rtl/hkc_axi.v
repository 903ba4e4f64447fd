// AXI4-Lite slave that hands one access at a time to the register map.
module hkc_axi (
  input  wire        s_axi_aclk,
  input  wire        s_axi_aresetn,

  // WRITE CHANNELS
  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [11:0] s_axi_awaddr,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  output reg         s_axi_bvalid,
  input  wire        s_axi_bready,
  output reg  [1:0]  s_axi_bresp,

  // READ CHANNELS
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  input  wire [11:0] s_axi_araddr,
  output reg         s_axi_rvalid,
  input  wire        s_axi_rready,
  output reg  [31:0] s_axi_rdata,
  output reg  [1:0]  s_axi_rresp,

  // CORE HANDSHAKE
  output reg         axi_request,
  output reg         axi_write,
  output reg  [11:0] axi_address,
  output reg  [31:0] axi_wdata,
  output reg  [3:0]  axi_wstrb,
  input  wire        core_acknowledge,
  input  wire [31:0] core_rdata,
  input  wire        core_error,
  input  wire        core_ready
);

  localparam [1:0] OKAY = 2'b00;
  localparam [1:0] SLVERR = 2'b10;

  reg write_ready;   // drives awready and wready
  reg read_ready;
  reg last_write;    // the last access taken was a write

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;

  // ARBITRATION
  // Ready is raised one edge ahead of the transfer, so a new access starts only from an idle slave and
  // an idle core. A write and a read that wait together take turns.
  wire write_waiting = s_axi_awvalid & s_axi_wvalid;
  wire read_waiting = s_axi_arvalid;
  wire idle = ~axi_request & ~s_axi_bvalid & ~s_axi_rvalid & ~write_ready & ~read_ready;
  wire start = idle & ~core_acknowledge & core_ready;
  wire start_write = start & write_waiting & (~read_waiting | ~last_write);
  wire start_read = start & read_waiting & ~start_write;
  wire take_write = write_ready & write_waiting;
  wire take_read = read_ready & read_waiting;

  // COMPLETION
  // A core in reset will never acknowledge, so the access ends with SLVERR. Ready is registered, so a
  // transfer can still be taken just after rst_n falls; it is refused at once and never reaches the core.
  wire refuse = (take_write | take_read) & ~core_ready;
  wire complete = axi_request & (core_acknowledge | ~core_ready);
  wire [1:0] response = (core_acknowledge & ~core_error) ? OKAY : SLVERR;

  // CONTROL
  always @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      last_write <= 1'b0;
      axi_request <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
    end else begin
      write_ready <= start_write;
      read_ready <= start_read;

      if (take_write)
        last_write <= 1'b1;
      else if (take_read)
        last_write <= 1'b0;

      if ((take_write || take_read) && core_ready)
        axi_request <= 1'b1;
      else if (complete)
        axi_request <= 1'b0;

      if (refuse && take_write) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= SLVERR;
      end else if (complete && axi_write) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= response;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (refuse && take_read) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= SLVERR;
      end else if (complete && !axi_write) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= response;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // ACCESS AND READ DATA
  always @(posedge s_axi_aclk) begin
    if (take_write) begin
      axi_write <= 1'b1;
      axi_address <= s_axi_awaddr;
      axi_wdata <= s_axi_wdata;
      axi_wstrb <= s_axi_wstrb;
    end else if (take_read) begin
      axi_write <= 1'b0;
      axi_address <= s_axi_araddr;
    end

    if (refuse && take_read)
      s_axi_rdata <= 32'd0;
    else if (complete && !axi_write)
      s_axi_rdata <= core_acknowledge ? core_rdata : 32'd0;
  end

endmodule
