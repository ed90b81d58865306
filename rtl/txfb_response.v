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

  // byte shifter
  always @(posedge clk) begin
    if (read_valid) begin
      packet <= {read_data, TYPE_READ};
    end else if (beat_sent) begin
      packet <= {8'd0, packet[39:8]};
    end
  end

  assign busy = packet_valid;
  assign m_axis_tdata = packet[7:0];

  // forced low at once by the asynchronously asserted core reset
  assign m_axis_tvalid = packet_valid & rst_n;

endmodule
