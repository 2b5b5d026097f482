// ============================================================================
// link_slot.sv : slot and record content shared by the link benches
// ============================================================================

class link_slot;
  int          number;
  int          sizes[$];
  byte         data[$];
  int          record_type;
  realtime     first_time;
  realtime     last_time;
  bit          started;
  bit          completed;
  bit          dropped;
  bit          tail_corrupted;
  bit          slip_tail;
  bit          delivered;
  bit          aborted;
  bit          flagged;
  bit          flushed;
  int          words_seen;

  function new(int number, int sizes[$], int record_type = 0);
    this.number      = number;
    this.sizes       = sizes;
    this.record_type = record_type;
    foreach (sizes[i])
      for (int j = 0; j < sizes[i]; j++)
        data.push_back(byte'($urandom));
  endfunction

  function int total();
    return data.size();
  endfunction

  // Expected LLR input words: 16 LLRs each, never across a symbol
  function int word_count();
    int count;
    count = 0;
    foreach (sizes[i]) count += (sizes[i] + 15) / 16;
    return count;
  endfunction

  function void word(input int index, output logic [127:0] llr, output int count,
                     output bit sos, output bit eosym);
    int position;
    int found;
    position = 0;
    found    = 0;
    llr      = '0;
    foreach (sizes[i]) begin
      for (int start = 0; start < sizes[i]; start += 16) begin
        if (found == index) begin
          count = (sizes[i] - start < 16) ? sizes[i] - start : 16;
          for (int lane = 0; lane < count; lane++)
            llr[8*lane +: 8] = data[position + start + lane];
          sos   = (index == 0);
          eosym = (start + 16 >= sizes[i]);
          return;
        end
        found++;
      end
      position += sizes[i];
    end
    count = 0;
    sos   = 0;
    eosym = 0;
  endfunction
endclass
