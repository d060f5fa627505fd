module gray_lookup (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pixel_valid,
  input  logic [7:0]  pixel_level,
  output logic [9:0]  pixel_entry,

  input  logic        frame_start,
  input  logic        swap_request,
  input  logic        state_load,
  input  logic [1:0]  state_value,
  output logic [1:0]  table_state,

  input  logic        access_start,
  input  logic        access_write,
  input  logic [7:0]  access_index,
  input  logic [15:0] access_wdata,
  output logic        access_done,
  output logic [15:0] access_rdata
);

  // table state is a gray count: 00 idle on table 0, 01 swap pending from
  // table 0, 11 idle on table 1, 10 swap pending from table 1
  logic swap_pending;
  logic select;

  logic       copy_active;
  logic [8:0] copy_index;
  logic       copy_valid1;
  logic       copy_valid2;
  logic       copy_valid3;
  logic [7:0] copy_index1;
  logic [7:0] copy_index2;
  logic [7:0] copy_index3;
  logic       copy_read;
  logic       copy_write;
  logic       copy_last;

  logic        access_pending;
  logic        access_is_write;
  logic [7:0]  access_index_q;
  logic [15:0] access_wdata_q;
  logic        access_go;
  logic        read_valid1;
  logic        read_valid2;
  logic        read_valid3;
  logic        read_table1;
  logic        read_table2;
  logic        read_table3;

  logic pixel_table1;
  logic pixel_table2;
  logic pixel_table3;

  logic [1:0]       sram_enable;
  logic [1:0]       sram_write;
  logic [1:0][7:0]  sram_addr;
  logic [1:0][15:0] sram_wdata;
  logic [1:0][15:0] sram_rdata;
  logic [1:0][15:0] rdata_q;

  logic        active_enable;
  logic [7:0]  active_addr;
  logic        shadow_enable;
  logic        shadow_write;
  logic [7:0]  shadow_addr;
  logic [15:0] shadow_wdata;

  logic [1:0]       enable_next;
  logic [1:0]       write_next;
  logic [1:0][7:0]  addr_next;
  logic [1:0][15:0] wdata_next;

  assign swap_pending = table_state[1] ^ table_state[0];

  // port arbitration
  assign copy_read  = copy_active & ~copy_index[8] & ~pixel_valid & ~access_pending;
  assign copy_write = copy_valid3;
  assign copy_last  = copy_valid3 & (copy_index3 == 8'hFF);
  assign access_go  = access_pending & ~copy_valid1 & ~copy_valid2 & ~copy_valid3;

  assign active_enable = pixel_valid | copy_read;
  assign active_addr   = pixel_valid ? pixel_level : copy_index[7:0];
  assign shadow_enable = copy_write | access_go;
  assign shadow_write  = copy_write | (access_go & access_is_write);
  assign shadow_addr   = copy_write ? copy_index3 : access_index_q;
  assign shadow_wdata  = copy_write ? rdata_q[select] : access_wdata_q;

  assign enable_next[0] = select ? shadow_enable : active_enable;
  assign enable_next[1] = select ? active_enable : shadow_enable;
  assign write_next[0]  = select & shadow_write;
  assign write_next[1]  = ~select & shadow_write;
  assign addr_next[0]   = select ? shadow_addr : active_addr;
  assign addr_next[1]   = select ? active_addr : shadow_addr;
  assign wdata_next[0]  = select ? shadow_wdata : sram_wdata[0];
  assign wdata_next[1]  = select ? sram_wdata[1] : shadow_wdata;

  // sram input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write  <= '0;
      sram_addr   <= '0;
      sram_wdata  <= '0;
    end else begin
      sram_enable <= enable_next;
      sram_write  <= write_next;
      sram_addr   <= addr_next;
      sram_wdata  <= wdata_next;
    end
  end

  sram_256x16 u_table0 (
    .clk    (clk),
    .enable (sram_enable[0]),
    .write  (sram_write[0]),
    .addr   (sram_addr[0]),
    .wdata  (sram_wdata[0]),
    .rdata  (sram_rdata[0])
  );

  sram_256x16 u_table1 (
    .clk    (clk),
    .enable (sram_enable[1]),
    .write  (sram_write[1]),
    .addr   (sram_addr[1]),
    .wdata  (sram_wdata[1]),
    .rdata  (sram_rdata[1])
  );

  // read data registered at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= sram_rdata;
    end
  end

  // pixel read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_table1 <= 1'b0;
      pixel_table2 <= 1'b0;
      pixel_table3 <= 1'b0;
    end else begin
      pixel_table1 <= select;
      pixel_table2 <= pixel_table1;
      pixel_table3 <= pixel_table2;
    end
  end

  assign pixel_entry = rdata_q[pixel_table3][9:0];

  // table state, swap and copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_state <= 2'b00;
      select      <= 1'b0;
      copy_active <= 1'b0;
      copy_index  <= '0;
    end else if (state_load) begin
      table_state <= state_value;
      select      <= state_value[1];
      copy_active <= 1'b0;
      copy_index  <= '0;
    end else begin
      if (swap_request && !swap_pending) begin
        table_state[0] <= ~table_state[0];
      end
      if (frame_start && swap_pending && !copy_active) begin
        select      <= ~table_state[1];
        copy_active <= 1'b1;
        copy_index  <= '0;
      end else if (copy_last) begin
        table_state[1] <= ~table_state[1];
        copy_active    <= 1'b0;
      end else if (copy_read) begin
        copy_index <= copy_index + 9'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_valid1 <= 1'b0;
      copy_valid2 <= 1'b0;
      copy_valid3 <= 1'b0;
      copy_index1 <= '0;
      copy_index2 <= '0;
      copy_index3 <= '0;
    end else begin
      copy_valid1 <= copy_read;
      copy_valid2 <= copy_valid1;
      copy_valid3 <= copy_valid2;
      copy_index1 <= copy_index[7:0];
      copy_index2 <= copy_index1;
      copy_index3 <= copy_index2;
    end
  end

  // shadow access for the register side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending  <= 1'b0;
      access_is_write <= 1'b0;
      access_index_q  <= '0;
      access_wdata_q  <= '0;
    end else if (access_start) begin
      access_pending  <= 1'b1;
      access_is_write <= access_write;
      access_index_q  <= access_index;
      access_wdata_q  <= access_wdata;
    end else if (access_go) begin
      access_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid1  <= 1'b0;
      read_valid2  <= 1'b0;
      read_valid3  <= 1'b0;
      read_table1  <= 1'b0;
      read_table2  <= 1'b0;
      read_table3  <= 1'b0;
      access_done  <= 1'b0;
      access_rdata <= '0;
    end else begin
      read_valid1 <= access_go & ~access_is_write;
      read_valid2 <= read_valid1;
      read_valid3 <= read_valid2;
      read_table1 <= ~select;
      read_table2 <= read_table1;
      read_table3 <= read_table2;
      access_done <= (access_go & access_is_write) | read_valid3;
      if (read_valid3) begin
        access_rdata <= rdata_q[read_table3];
      end
    end
  end

endmodule
