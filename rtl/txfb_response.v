module txfb_response (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        read_valid,
  input  wire [31:0] read_data,
  output wire        busy,
  output wire [7:0]  m_axis_tdata,
  output wire        m_axis_tvalid,
  output reg         m_axis_tlast,
  input  wire        m_axis_tready
);

  localparam [7:0] TYPE_READ = 8'h01;

  reg [39:0] packet;
  reg [2:0]  bytes_left;
  reg        packet_valid;
  reg [7:0]  packet_byte;

  wire beat_sent = packet_valid & m_axis_tready;

  // a second source (the notch flag) is granted here, only while no packet is in flight
  always @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
      m_axis_tlast <= 1'b0;
      bytes_left <= 3'd0;
    end else if (read_valid) begin
      packet_valid <= 1'b1;
      m_axis_tlast <= 1'b0;
      bytes_left <= 3'd5;
    end else if (beat_sent) begin
      packet_valid <= bytes_left != 3'd1;
      m_axis_tlast <= bytes_left == 3'd2;
      bytes_left <= bytes_left - 3'd1;
    end
  end

  // the packet stays in place and the byte count picks the byte, which keeps
  // m_axis_tready off the wide register
  always @(posedge clk) begin
    if (read_valid) begin
      packet <= {read_data, TYPE_READ};
    end
  end

  always @(*) begin
    case (bytes_left)
      3'd5: packet_byte = packet[7:0];
      3'd4: packet_byte = packet[15:8];
      3'd3: packet_byte = packet[23:16];
      3'd2: packet_byte = packet[31:24];
      default: packet_byte = packet[39:32];
    endcase
  end

  assign busy = packet_valid;
  assign m_axis_tdata = packet_byte;

  // forced low at once by the asynchronously asserted core reset
  assign m_axis_tvalid = packet_valid & rst_n;

endmodule
