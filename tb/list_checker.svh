localparam int WALK_STRICT = 0;
localparam int WALK_STARVED = 1;
localparam int WALK_AGAIN = 2;

logic [15:0] expected_words [$];
bit          expected_starts [$];

// the model's list of bin b in frame f, without the entries of primitives above last_id
function automatic void expected_list(int f, int b, int unsigned last_id);
  int list;
  int at;
  int length;
  int index;
  int first;
  logic [23:0] id;
  list = int'(bin_lists[f * BINS + b]);
  at = list_start[list];
  length = list_length[list];
  index = 0;
  id = '0;
  expected_words.delete();
  expected_starts.delete();
  while (index < length && lists[at + index] != 16'hffff) begin
    first = index;
    if (index % 254 == 253 && lists[at + index] == 16'h0000) index++;
    if (lists[at + index][15]) begin
      id = {lists[at + index][7:0], lists[at + index + 1]};
      index += 2;
    end else begin
      id = id + 24'(lists[at + index]);
      index += 1;
    end
    if (32'(id) > last_id) break;
    for (int k = first; k < index; k++) begin
      expected_words.push_back(lists[at + k]);
      expected_starts.push_back(k == first);
    end
  end
  expected_words.push_back(16'hffff);
  expected_starts.push_back(1);
endfunction

// checks the lists of frame f at base, and returns the links followed, the entries missing
// behind all-ones links and the number of lists so ended
function automatic void walk_lists(int f, int mode, int unsigned last_id, longint base, int chunk_limit,
                                   output int links, output int missing, output int ended);
  bit used [int];
  longint unsigned walked;
  int chunk;
  longint address;
  logic [15:0] value;
  logic [31:0] link;
  int shown;
  bit stop;
  links = 0;
  missing = 0;
  ended = 0;
  walked = 0;
  shown = 0;
  for (int b = 0; b < BINS; b++) begin
    expected_list(f, b, last_id);
    chunk = b;
    stop = 0;
    for (int i = 0; i < expected_words.size() && !stop; i++) begin

      // link at halfwords 254 and 255 of the chunk just filled
      if (i != 0 && i % 254 == 0) begin
        address = base + longint'(chunk) * 512 + 508;
        link = {memory.halfword(address + 2), memory.halfword(address)};
        if (mode != WALK_AGAIN && !(memory.halfword_written(address) && memory.halfword_written(address + 2))) begin
          fail($sformatf("bin %0d: link of chunk %0d not written in this frame", b, chunk));
          stop = 1;
          break;
        end
        walked += 4;
        if (link === 32'hffffffff) begin
          if (mode != WALK_STARVED) begin
            fail($sformatf("bin %0d: all-ones link in chunk %0d", b, chunk));
          end
          ended++;
          for (int k = i; k < expected_words.size() - 1; k++) missing += int'(expected_starts[k]);
          stop = 1;
          break;
        end
        if (link[8:0] !== 9'd0 || link[31:9] < 1024 || link[31:9] >= chunk_limit || used.exists(int'(link[31:9]))) begin
          fail($sformatf("bin %0d: link %h in chunk %0d is no free chunk below %0d", b, link, chunk, chunk_limit));
          stop = 1;
          break;
        end
        chunk = int'(link[31:9]);
        used[chunk] = 1;
        links++;
      end

      address = base + longint'(chunk) * 512 + longint'(i % 254) * 2;
      value = memory.halfword(address);
      if (mode != WALK_AGAIN && !memory.halfword_written(address)) begin
        fail($sformatf("bin %0d: halfword %0d (chunk %0d, %0d) not written in this frame, expected %h",
                       b, i, chunk, i % 254, expected_words[i]));
        stop = 1;
      end else if (value !== expected_words[i]) begin
        fail($sformatf("bin %0d: halfword %0d (chunk %0d, %0d) is %h, expected %h", b, i, chunk, i % 254, value,
                       expected_words[i]));
        stop = 1;
      end
      walked += 2;
    end
  end
  if (mode != WALK_AGAIN && walked != memory.frame_bytes) begin
    fail($sformatf("frame %0d: %0d bytes written, the lists hold %0d", f, memory.frame_bytes, walked));
  end
endfunction
