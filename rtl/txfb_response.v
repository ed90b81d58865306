module txfb_response (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        read_valid,
  input  wire [31:0] read_data,
`ifdef TXFB_NOTCH_MONITOR
  input  wire        flag_valid,
  input  wire [3:0]  flag_bands,
  output wire        flag_waiting,
`endif
  output wire        busy,
  output wire [7:0]  m_axis_tdata,
  output wire        m_axis_tvalid,
  output reg         m_axis_tlast,
  input  wire        m_axis_tready
);

  localparam [7:0] TYPE_READ = 8'h01;
`ifdef TXFB_NOTCH_MONITOR
  localparam [7:0] TYPE_FLAG = 8'h02;
`endif

  reg [39:0] packet;
  reg [2:0]  bytes_left;
  reg        packet_valid;
  reg [7:0]  packet_byte;

  wire beat_sent = packet_valid & m_axis_tready;

`ifdef TXFB_NOTCH_MONITOR
  // The flag is granted only while no packet is in flight. A read can still
  // arrive during the flag, because the stream unit checks busy when it takes
  // the header, so the read waits and starts once the flag has gone.
  reg       flag_pending;
  reg [3:0] flag_pending_bands;
  reg       flag_packet;
  reg [3:0] flag_packet_bands;
  reg       read_waiting;

  wire read_start = (read_valid || read_waiting) && !packet_valid;
  wire flag_start = flag_pending && !packet_valid && !read_valid && !read_waiting;

  always @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
      m_axis_tlast <= 1'b0;
      bytes_left <= 3'd0;
      flag_packet <= 1'b0;
      read_waiting <= 1'b0;
    end else begin
      if (read_start) begin
        packet_valid <= 1'b1;
        m_axis_tlast <= 1'b0;
        bytes_left <= 3'd5;
        flag_packet <= 1'b0;
        read_waiting <= 1'b0;
      end else if (flag_start) begin
        packet_valid <= 1'b1;
        m_axis_tlast <= 1'b0;
        bytes_left <= 3'd2;
        flag_packet <= 1'b1;
      end else if (beat_sent) begin
        packet_valid <= bytes_left != 3'd1;
        m_axis_tlast <= bytes_left == 3'd2;
        bytes_left <= bytes_left - 3'd1;
      end
      if (read_valid && packet_valid) begin
        read_waiting <= 1'b1;
      end
    end
  end

  // a flag that is still waiting takes the bands of the next one
  always @(posedge clk) begin
    if (!rst_n) begin
      flag_pending <= 1'b0;
    end else if (flag_valid) begin
      flag_pending <= 1'b1;
    end else if (flag_start) begin
      flag_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (flag_valid) begin
      flag_pending_bands <= (flag_pending && !flag_start) ? (flag_pending_bands | flag_bands) : flag_bands;
    end
    if (flag_start) begin
      flag_packet_bands <= flag_pending_bands;
    end
  end

  assign flag_waiting = flag_pending || (flag_packet && packet_valid);
`else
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
`endif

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

`ifdef TXFB_NOTCH_MONITOR
  assign busy = packet_valid || read_waiting;
  assign m_axis_tdata = !flag_packet ? packet_byte : (bytes_left == 3'd2 ? TYPE_FLAG : {4'd0, flag_packet_bands});
`else
  assign busy = packet_valid;
  assign m_axis_tdata = packet_byte;
`endif

  // forced low at once by the asynchronously asserted core reset
  assign m_axis_tvalid = packet_valid & rst_n;

endmodule
