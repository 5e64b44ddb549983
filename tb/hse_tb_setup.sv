module hse_tb_setup (
  input  logic         clk,
  input  logic         run,
  input  int           phase,
  input  int           item_limit,
  input  logic         gaps,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [319:0] rec_data,
  output logic         work_valid,
  input  logic         work_ready,
  output logic [31:0]  work_data,
  output int           records_accepted,
  output int           lead_most,
  output int           errors
);

  logic [319:0] records [1024];
  logic [95:0]  items [4096];
  logic [63:0]  phases [16];
  logic [79:0]  size [1];
  string        directory;
  int           record_count;
  int           item_count;
  int           phase_count;

  int record_next;
  int item_next;
  int record_end;
  int item_end;
  int last_named;

  function automatic int record_of(int item);
    return int'(items[item][47:32]);
  endfunction

  function automatic logic dropped(int item);
    return items[item][88];
  endfunction

  // case files
  initial begin
    string name;
    if (!$value$plusargs("case=%s", name)) begin
      if (!$value$plusargs("test=%s", name)) begin
        name = "workload";
      end
    end
    directory = {"tests/cases/", name};
    $readmemh({directory, "/size.hex"}, size);
    $readmemh({directory, "/phases.hex"}, phases);
    $readmemh({directory, "/records.hex"}, records);
    $readmemh({directory, "/items.hex"}, items);
    record_count = int'(size[0][15:0]);
    item_count = int'(size[0][31:16]);
    phase_count = int'(size[0][79:64]);
    errors = 0;
    lead_most = 0;
    records_accepted = 0;
    rec_valid = 1'b0;
    work_valid = 1'b0;
    rec_data = '0;
    work_data = '0;
    record_next = 0;
    item_next = 0;
    record_end = 0;
    item_end = 0;
    last_named = 0;

    // every record of a phase is named, in nondecreasing order
    for (int index = 0; index < phase_count; index++) begin
      int first_record;
      int last_record;
      int first_item;
      int last_item;
      int named;
      first_record = int'(phases[index][15:0]);
      last_record = first_record + int'(phases[index][31:16]);
      first_item = int'(phases[index][47:32]);
      last_item = first_item + int'(phases[index][63:48]);
      named = first_record;
      for (int item = first_item; item < last_item; item++) begin
        if (dropped(item)) begin
          continue;
        end
        if (record_of(item) < named - 1 || record_of(item) > named) begin
          $display("error: case %s item %0d names record %0d out of order", name, item, record_of(item));
          errors++;
        end
        if (record_of(item) == named) begin
          named++;
        end
      end
      if (named != last_record) begin
        $display("error: case %s phase %0d leaves records %0d to %0d unnamed", name, index, named,
                 last_record - 1);
        errors++;
      end
    end
    if (record_count == 0 || item_count == 0 || phase_count == 0 || record_count > 1024 || item_count > 4096
        || phase_count > 16) begin
      $display("error: case %s could not be read", name);
      errors++;
    end
  end

  // record and item streams
  always @(posedge clk) begin
    int records_done;
    int items_done;

    // setup obligations on what is presented
    if (work_valid && record_of(item_next) >= record_next) begin
      $display("error: item %0d presented before its record %0d was accepted", item_next,
               record_of(item_next));
      errors++;
    end
    // the block's side of the record window: R is never newer than the record of the last kept item,
    // so no record may be taken while W is 256 ahead of that record
    if (rec_valid && rec_ready && run && record_next - last_named >= 256) begin
      $display("error: record %0d accepted with the window full behind record %0d of the last kept item",
               record_next, last_named);
      errors++;
    end
    if (work_valid && work_ready && !dropped(item_next)) begin
      if (record_of(item_next) < last_named) begin
        $display("error: item %0d names record %0d after record %0d", item_next, record_of(item_next),
                 last_named);
        errors++;
      end
      last_named <= record_of(item_next);
    end

    if (!run) begin
      rec_valid <= 1'b0;
      work_valid <= 1'b0;
      record_next <= int'(phases[phase][15:0]);
      record_end <= int'(phases[phase][15:0]) + int'(phases[phase][31:16]);
      item_next <= int'(phases[phase][47:32]);
      item_end <= int'(phases[phase][47:32]) + int'(phases[phase][63:48]);
      last_named <= int'(phases[phase][15:0]);
      records_accepted <= 0;
    end else begin
      records_done = record_next + int'(rec_valid && rec_ready);
      items_done = item_next + int'(work_valid && work_ready);
      record_next <= records_done;
      item_next <= items_done;
      records_accepted <= records_done - int'(phases[phase][15:0]);

      if (rec_valid && !rec_ready) begin
        rec_valid <= 1'b1;
      end else if (records_done < record_end && (!gaps || $urandom_range(3) != 0)) begin
        rec_valid <= 1'b1;
        rec_data <= records[records_done];
      end else begin
        rec_valid <= 1'b0;
      end

      // an item goes out in the clock after its record was accepted at the earliest
      if (work_valid && !work_ready) begin
        work_valid <= 1'b1;
      end else if (items_done < item_end && items_done < item_limit && record_of(items_done) < records_done
                   && (!gaps || $urandom_range(3) != 0)) begin
        work_valid <= 1'b1;
        work_data <= items[items_done][31:0];
      end else begin
        work_valid <= 1'b0;
      end

      if (items_done < item_end && records_done - record_of(items_done) > lead_most) begin
        lead_most <= records_done - record_of(items_done);
      end
    end
  end

endmodule
