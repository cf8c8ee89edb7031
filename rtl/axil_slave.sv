module axil_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        request_valid,
  output logic        request_write,
  output logic [11:2] request_address,
  output logic [31:0] request_write_data,
  output logic [3:0]  request_write_strobe,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_read_data
);

  logic        write_address_held;
  logic        write_data_held;
  logic        read_address_held;
  logic        write_address_ready;
  logic        write_data_ready;
  logic        read_address_ready;
  logic [11:2] write_address;
  logic [11:2] read_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_address_core;

  logic        active;
  logic        access_write;
  logic        write_response_valid;
  logic        read_response_valid;
  logic        error;

  logic        write_address_taken;
  logic        write_data_taken;
  logic        read_address_taken;
  logic        write_done;
  logic        read_done;
  logic        write_address_held_next;
  logic        write_data_held_next;
  logic        read_address_held_next;
  logic        write_complete;
  logic        start_write;
  logic        start_read;
  logic        write_address_open;
  logic        write_data_open;
  logic        read_address_open;

  // LANE_STATUS and the lane words after CONFIG are in the core domain
  function automatic logic core_register(logic [11:2] address);
    logic lane_block;
    lane_block = address[11:10] == 2'b00 && address[9] != address[8];
    return address == 10'd1 || (lane_block && address[5:2] != 4'd0 && address[5:2] <= 4'd8);
  endfunction

  assign write_address_taken = s_axil_awvalid & write_address_ready;
  assign write_data_taken = s_axil_wvalid & write_data_ready;
  assign read_address_taken = s_axil_arvalid & read_address_ready;
  assign write_done = write_response_valid & s_axil_bready;
  assign read_done = read_response_valid & s_axil_rready;

  assign write_address_held_next = write_address_taken | (write_address_held & !write_done);
  assign write_data_held_next = write_data_taken | (write_data_held & !write_done);
  assign read_address_held_next = read_address_taken | (read_address_held & !read_done);

  // a complete write goes ahead of a held read
  assign write_complete = write_address_held & write_data_held;
  assign start_write = !active & write_complete;
  assign start_read = !active & read_address_held & !write_complete;

  // While the core domain is in reset, an access is taken only once its address, seen with valid high, is outside
  // it. The address is stable only while valid is high, so a ready that depends on it waits a cycle. Write data
  // waits for such an address, held or on the port.
  assign write_address_open = core_reset_n | (s_axil_awvalid & !core_register(s_axil_awaddr[11:2]));
  assign read_address_open = core_reset_n | (s_axil_arvalid & !core_register(s_axil_araddr[11:2]));
  assign write_data_open = core_reset_n
                         | ((write_address_held & !write_done) ? !write_address_core : write_address_open);

  // address and data channels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      write_address_ready <= 1'b0;
      write_data_ready <= 1'b0;
      read_address_ready <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      read_address_held <= read_address_held_next;
      write_address_ready <= !write_address_held_next & write_address_open;
      write_data_ready <= !write_data_held_next & write_data_open;
      read_address_ready <= !read_address_held_next & read_address_open;
    end
  end

  always_ff @(posedge clk) begin
    if (write_address_taken) begin
      write_address <= s_axil_awaddr[11:2];
      write_address_core <= core_register(s_axil_awaddr[11:2]);
    end
    if (write_data_taken) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
    if (read_address_taken) begin
      read_address <= s_axil_araddr[11:2];
    end
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      request_valid <= 1'b0;
      write_response_valid <= 1'b0;
      read_response_valid <= 1'b0;
      error <= 1'b0;
    end else begin
      request_valid <= start_write | start_read;
      if (start_write | start_read) begin
        active <= 1'b1;
      end else if (write_done | read_done) begin
        active <= 1'b0;
      end
      if (response_valid) begin
        write_response_valid <= access_write;
        read_response_valid <= !access_write;
        error <= response_error;
      end else begin
        if (write_done) begin
          write_response_valid <= 1'b0;
        end
        if (read_done) begin
          read_response_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_write | start_read) begin
      access_write <= start_write;
      request_address <= start_write ? write_address : read_address;
    end
  end

  assign request_write = access_write;
  assign request_write_data = write_data;
  assign request_write_strobe = write_strobe;

  // responses
  assign s_axil_awready = write_address_ready;
  assign s_axil_wready = write_data_ready;
  assign s_axil_arready = read_address_ready;
  assign s_axil_bvalid = write_response_valid;
  assign s_axil_bresp = {error, 1'b0};
  assign s_axil_rvalid = read_response_valid;
  assign s_axil_rresp = {error, 1'b0};
  assign s_axil_rdata = response_read_data;

endmodule
