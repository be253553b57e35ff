// Reference model of the lookup
package acl_model_pkg;

  typedef struct packed {
    logic        hit;
    logic [7:0]  rule;
    logic [7:0]  action;
    logic        error;
    logic [15:0] tag;
  } acl_result_t;

  class acl_model;

    // Engine state as software and the fabric see it
    bit [511:0] root_store [256];
    bit [511:0] dram [bit [31:0]];
    bit         error_line [bit [31:0]];
    bit [7:0]   root_pointer [2][4];
    bit [7:0]   action_table [2][256];
    bit [7:0]   default_action [2];

    function bit [511:0] read_line(bit [31:0] address);
      if (dram.exists(address))
        return dram[address];
      return '0;
    endfunction

    function bit is_error_line(bit [31:0] address);
      return error_line.exists(address);
    endfunction

    static function bit [31:0] field_value(bit [127:0] key, int field);
      case (field)
        0: return key[127:96];
        1: return key[95:64];
        2: return {key[47:32], key[63:48]};
        default: return key[31:0];
      endcase
    endfunction

    static function int child_index(bit [511:0] node, bit [31:0] value);
      int count;
      count = 0;
      for (int i = 0; i < 15; i++)
        if (node[32*i +: 32] <= value)
          count++;
      return count;
    endfunction

    static function bit [31:0] child_base(bit [511:0] node);
      return node[511:480];
    endfunction

    static function bit [31:0] child_address(bit [511:0] node, bit [31:0] value);
      return child_base(node) + 32'(child_index(node, value));
    endfunction

    // Level-1 and level-2 root nodes, interval node and leaf of one field
    function void walk(bit [127:0] key, bit set, int field,
                       output bit [7:0] level1, output bit [7:0] level2,
                       output bit [31:0] interval, output bit [31:0] leaf);
      bit [31:0] value;
      bit [31:0] sum;
      value = field_value(key, field);
      level1 = root_pointer[set][field];
      sum = child_address(root_store[level1], value);
      level2 = sum[7:0];
      interval = child_address(root_store[level2], value);
      leaf = child_address(read_line(interval), value);
    endfunction

    function acl_result_t lookup(bit [127:0] key, bit set);
      acl_result_t result;
      bit [255:0] common_rules;
      bit [7:0] level1;
      bit [7:0] level2;
      bit [31:0] interval;
      bit [31:0] leaf;
      bit error;

      common_rules = '1;
      error = 0;
      for (int f = 0; f < 4; f++) begin
        walk(key, set, f, level1, level2, interval, leaf);
        // An error on the interval node ends the walk before the leaf fetch
        if (is_error_line(interval))
          error = 1;
        else if (is_error_line(leaf))
          error = 1;
        else
          common_rules &= read_line(leaf)[255:0];
      end

      result.tag = key[15:0];
      result.error = error;
      result.hit = 0;
      result.rule = 0;
      result.action = default_action[set];
      if (!error && common_rules != 0) begin
        result.hit = 1;
        for (int r = 255; r >= 0; r--)
          if (common_rules[r])
            result.rule = 8'(r);
        result.action = action_table[set][result.rule];
      end
      return result;
    endfunction

    // Line fetches of one key: an error on an interval node saves the leaf fetch
    function int fetch_count(bit [127:0] key, bit set);
      bit [7:0] level1;
      bit [7:0] level2;
      bit [31:0] interval;
      bit [31:0] leaf;
      int count;
      count = 0;
      for (int f = 0; f < 4; f++) begin
        walk(key, set, f, level1, level2, interval, leaf);
        count += is_error_line(interval) ? 1 : 2;
      end
      return count;
    endfunction

    // Action word w of a set as ACTION_COMMIT writes it
    function bit [255:0] action_word(bit set, int word);
      bit [255:0] data;
      for (int i = 0; i < 32; i++)
        data[8*i +: 8] = action_table[set][32*word + i];
      return data;
    endfunction

  endclass

endpackage
