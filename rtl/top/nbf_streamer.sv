// Import writer and streamer over the two import buffers.
module nbf_streamer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_mode,
  input  logic         cfg_enable,
  input  logic         imp_valid,
  output logic         imp_ready,
  input  logic         imp_last,
  input  logic         imp_empty,
  input  logic [127:0] imp_data,
  input  logic         stall,
  input  logic         load_done,
  input  logic         load_bank,
  output logic         job_start,
  output logic         out_valid,
  output logic         out_last,
  output logic [127:0] out_data,
  output logic         idle
);

  logic                write_buffer;     // the streamer reads the other one
  logic [8:0]          write_count;      // entries in the write buffer
  logic [8:0]          stream_count;     // entries in the stream buffer
  logic [8:0]          read_pointer;
  logic [8:0]          peek_pointer;     // read_pointer + 1
  logic [255:0]        peek_select;      // one-hot of peek_pointer
  logic                peek_clk;
  logic                drained;
  logic                write_held;       // write buffer holds an entry
  logic                write_full;
  logic [1:0]          ahead_end;        // flags at the last read_pointer and the one after
  logic [1:0]          ahead_empty;
  logic                read_q;
  logic                job_open;
  logic                job_bank;
  logic [1:0]          bank_ready;
  logic                imp_ready_q;
  logic                read_atom_q;
  logic                read_last_q;
  logic                read_buffer_q;

  logic                stream_buffer;
  logic                last_pending;
  logic                swap;
  logic                entry_end;
  logic                entry_empty;
  logic                read;
  logic                read_buffer;
  logic [7:0]          read_address;
  logic                write;
  logic                write_target;
  logic                flag_write;
  logic [7:0]          write_address;
  logic                full_next;
  logic                drained_next;
  logic                held_next;
  logic [1:0][127:0]   buffer_data;
  logic [1:0][255:0]   end_flags;
  logic [1:0][255:0]   empty_flags;
  logic [1:0]          peek_end;
  logic [1:0]          peek_empty;
  logic                current_end;
  logic                current_empty;

  // READ AND WRITE SELECTION
  assign stream_buffer = !write_buffer;
  assign last_pending = peek_pointer == stream_count;
  assign swap = drained && write_held;

  assign entry_end = swap ? end_flags[write_buffer][0] : current_end;
  assign entry_empty = swap ? empty_flags[write_buffer][0] : current_empty;
  assign read = (!drained || write_held) && cfg_enable && !stall && (job_open || bank_ready[job_bank]);
  assign read_buffer = swap ? write_buffer : stream_buffer;
  assign read_address = swap ? 8'd0 : read_pointer[7:0];

  assign write = imp_valid && imp_ready_q;
  assign write_target = swap ? stream_buffer : write_buffer;
  assign write_address = swap ? 8'd0 : write_count[7:0];

  // The flags of the next free entry take the port value in every cycle, so
  // the late imp_valid only reaches the SRAM and the counters. The entry is
  // written for real when the beat is accepted.
  assign flag_write = swap || !write_full;

  assign job_start = read && !job_open;

  // IMPORT BUFFERS
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    nbf_import_buffer u_buffer (
      .clk           (clk),
      .scan_mode     (scan_mode),
      .write         (write && write_target == 1'(b)),
      .write_address (write_address),
      .write_data    (imp_data),
      .flag_write    (flag_write && write_target == 1'(b)),
      .write_end     (imp_last),
      .write_empty   (imp_last && imp_empty),
      .read          (read && read_buffer == 1'(b)),
      .read_address  (read_address),
      .read_data     (buffer_data[b]),
      .entry_end     (end_flags[b]),
      .entry_empty   (empty_flags[b])
    );
  end

  // BUFFER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_buffer <= 1'b0;
      write_count <= '0;
      stream_count <= '0;
      read_pointer <= '0;
      peek_pointer <= 9'd1;
      drained <= 1'b1;
      write_held <= 1'b0;
      write_full <= 1'b0;
    end else begin
      if (swap) begin
        write_buffer <= stream_buffer;
        write_count <= 9'(write);
        stream_count <= write_count;
        read_pointer <= 9'(read);
        peek_pointer <= 9'(read) + 9'd1;
      end else begin
        write_count <= write_count + 9'(write);
        read_pointer <= read_pointer + 9'(read);
        peek_pointer <= peek_pointer + 9'(read);
      end
      drained <= drained_next;
      write_held <= held_next;
      write_full <= full_next;
    end
  end

  // ENTRY FLAGS AHEAD
  // The flags at read_pointer and read_pointer + 1 are looked up a cycle
  // early, and the read of the last edge picks one, so the 256-way lookup
  // never sits behind the read decision. The lookup is an AND-OR with a
  // one-hot copy of peek_pointer, which keeps the pointer fan-out off the
  // path. After a swap the first two entries of the new buffer are taken
  // directly.
  clock_gate u_peek_gate (
    .clk         (clk),
    .enable      (!rst_n || swap || read),
    .test_enable (scan_mode),
    .gated_clk   (peek_clk)
  );

  always_ff @(posedge peek_clk) begin
    if (!rst_n) begin
      peek_select <= 256'd2;
    end else if (swap) begin
      peek_select <= read ? 256'd4 : 256'd2;
    end else begin
      peek_select <= {peek_select[254:0], peek_select[255]};
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_peek
    assign peek_end[b] = |(end_flags[b] & peek_select);
    assign peek_empty[b] = |(empty_flags[b] & peek_select);
  end

  assign current_end = read_q ? ahead_end[1] : ahead_end[0];
  assign current_empty = read_q ? ahead_empty[1] : ahead_empty[0];

  always_ff @(posedge clk) begin
    if (swap) begin
      ahead_end <= end_flags[write_buffer][1:0];
      ahead_empty <= empty_flags[write_buffer][1:0];
    end else begin
      ahead_end <= {peek_end[stream_buffer], current_end};
      ahead_empty <= {peek_empty[stream_buffer], current_empty};
    end
  end

  // JOB STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_open <= 1'b0;
      job_bank <= 1'b0;
      bank_ready <= '0;
    end else begin
      if (read) begin
        job_open <= !entry_end;
      end
      if (read && entry_end) begin
        job_bank <= !job_bank;
      end
      for (int b = 0; b < 2; b++) begin
        if (load_done && load_bank == 1'(b)) begin
          bank_ready[b] <= 1'b1;
        end else if (job_start && job_bank == 1'(b)) begin
          bank_ready[b] <= 1'b0;
        end
      end
    end
  end

  // IMPORT READY
  // Without a swap the write buffer after this edge holds the old count plus
  // this write. A full buffer still takes the next beat if the stream buffer
  // drains at this edge, because the swap then hands it to the writer.
  assign full_next = !swap && (write_full || (write_count == 9'd255 && write));
  assign drained_next = swap ? (read && write_count == 9'd1) : (read ? last_pending : drained);
  assign held_next = swap ? write : (write_held || write);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      imp_ready_q <= 1'b0;
    end else begin
      imp_ready_q <= cfg_enable && (!full_next || drained_next);
    end
  end

  assign imp_ready = imp_ready_q;

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      read_atom_q <= 1'b0;
      read_last_q <= 1'b0;
    end else begin
      read_q <= read;
      read_atom_q <= read && !entry_empty;
      read_last_q <= read && entry_end;
    end
  end

  always_ff @(posedge clk) begin
    read_buffer_q <= read_buffer;
  end

  assign out_valid = read_atom_q;
  assign out_last = read_last_q;
  assign out_data = read_buffer_q ? buffer_data[1] : buffer_data[0];

  // OCCUPANCY
  assign idle = drained && !write_held && !job_open && !read_atom_q && !read_last_q;

endmodule
