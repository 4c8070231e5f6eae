// Map-cache reference model

package ovp_map_cache_model;

  typedef struct packed {
    logic         valid;
    logic [11:0]  vrf;
    logic [127:0] eid;
    logic [7:0]   template_index;
    logic [23:0]  instance_id;
  } way_entry_t;

  // hash the padded key into a set index
  function automatic logic [7:0] set_index(input logic [139:0] key);
    logic [143:0] padded;
    logic [7:0]   part;
    logic [7:0]   result;
    padded = {4'b0, key};
    result = 8'h00;
    for (int i = 0; i < 18; i++) begin
      part = padded[8*i +: 8];
      if (i % 8 != 0)
        part = (part << (i % 8)) | (part >> (8 - i % 8));
      result ^= part;
    end
    return result;
  endfunction

  function automatic logic [255:0] pack_way_entry(input way_entry_t entry);
    logic [255:0] word;
    word = '0;
    word[255] = entry.valid;
    word[254:243] = entry.vrf;
    word[242:115] = entry.eid;
    word[114:107] = entry.template_index;
    word[106:83] = entry.instance_id;
    return word;
  endfunction

  function automatic way_entry_t unpack_way_entry(input logic [255:0] word);
    way_entry_t entry;
    entry.valid = word[255];
    entry.vrf = word[254:243];
    entry.eid = word[242:115];
    entry.template_index = word[114:107];
    entry.instance_id = word[106:83];
    return entry;
  endfunction

  // check the hash against the worked example
  function automatic bit self_test();
    logic [139:0] key;
    key = {12'h00A, 80'h0, 16'hFFFF, 8'd10, 8'd0, 8'd0, 8'd1};
    return set_index(key) == 8'h5B;
  endfunction

  class map_cache;
    logic [255:0] ways [4][256];

    function new();
      clear();
    endfunction

    function void clear();
      for (int way = 0; way < 4; way++)
        for (int set = 0; set < 256; set++)
          ways[way][set] = '0;
    endfunction

    function void write_entry(int way, int set, logic [255:0] entry);
      ways[way][set] = entry;
    endfunction

    function logic [255:0] read_entry(int way, int set);
      return ways[way][set];
    endfunction

    // place an entry in the set of its own key
    function void insert(int way, way_entry_t entry);
      write_entry(way, set_index({entry.vrf, entry.eid}), pack_way_entry(entry));
    endfunction

    function void lookup(input logic [139:0] key, output logic hit,
                         output logic [7:0] template_index, output logic [23:0] instance_id);
      logic [7:0] set;
      way_entry_t entry;
      set = set_index(key);
      hit = 1'b0;
      template_index = 8'h00;
      instance_id = 24'h0;
      for (int way = 0; way < 4; way++) begin
        entry = unpack_way_entry(ways[way][set]);
        if (entry.valid === 1'b1 && {entry.vrf, entry.eid} === key) begin
          hit = 1'b1;
          template_index = entry.template_index;
          instance_id = entry.instance_id;
          return;
        end
      end
    endfunction
  endclass

endpackage
