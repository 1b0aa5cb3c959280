// Reference lookup function of the testbench
package flu_ref_pkg;
  import flu_pkg::*;

  // result word with its parity bit
  function automatic logic [RES_W-1:0] make_result(logic [TAG_W-1:0] tag, logic [LINK_W-1:0] source,
                                                   logic [LINK_W-1:0] link, logic [1:0] mode,
                                                   logic [1:0] status);
    logic [RES_W-1:0] result;
    result = '0;
    result[RES_TAG_LSB +: TAG_W] = tag;
    result[RES_SRC_LSB +: LINK_W] = source;
    result[RES_LINK_LSB +: LINK_W] = link;
    result[RES_MODE_LSB +: 2] = mode;
    result[RES_STATUS_LSB +: 2] = status;
    result[RES_PARITY_BIT] = ^result[RES_PARITY_BIT-1:0];
    return result;
  endfunction

  function automatic int unsigned group_weight(logic [WEIGHT_ROW_W-1:0] weights, int group);
    return int'(weights[group*WEIGHT_W +: WEIGHT_W]);
  endfunction

  // total weight T of an eligible vector
  function automatic int unsigned total_weight(logic [LINKS-1:0] eligible, logic [WEIGHT_ROW_W-1:0] weights);
    int unsigned total;
    total = 0;
    for (int group = 0; group < WEIGHT_GROUPS; group++) begin
      int unsigned count;
      count = 0;
      for (int k = 0; k < LINKS_PER_GROUP; k++)
        count += eligible[group*LINKS_PER_GROUP + k];
      total += count * group_weight(weights, group);
    end
    return total;
  endfunction

  // selector s, from the hash in mode 0 and the pointer in mode 1
  function automatic int unsigned selector(logic [1:0] mode, logic [HASH_W-1:0] hash,
                                           logic [POINTER_W-1:0] pointer, int unsigned total);
    longint unsigned product;
    if (mode == MODE_HASH) begin
      product = longint'(hash) * total;
      return int'(product >> HASH_W);
    end
    product = longint'(pointer) * total;
    return int'(product >> POINTER_W);
  endfunction

  // chosen link: prefix[i] <= s < prefix[i] + w[i]
  function automatic int choose_link(logic [LINKS-1:0] eligible, logic [WEIGHT_ROW_W-1:0] weights,
                                     int unsigned s);
    int unsigned prefix;
    prefix = 0;
    for (int i = 0; i < LINKS; i++) begin
      if (eligible[i]) begin
        int unsigned w;
        w = group_weight(weights, i / LINKS_PER_GROUP);
        if (s >= prefix && s < prefix + w)
          return i;
        prefix += w;
      end
    end
    return -1;
  endfunction

  // full lookup, header to result
  function automatic logic [RES_W-1:0] lookup(logic [HDR_W-1:0] header, logic [LINKS-1:0] eligible,
                                              logic [WEIGHT_ROW_W-1:0] weights,
                                              logic [POINTER_W-1:0] pointer);
    logic [1:0]        mode;
    logic [HASH_W-1:0] hash;
    logic [TAG_W-1:0]  tag;
    logic [LINK_W-1:0] source;
    int unsigned       total;
    int                link;
    mode   = header[HDR_MODE_LSB +: 2];
    hash   = header[HDR_HASH_LSB +: HASH_W];
    tag    = header[HDR_TAG_LSB +: TAG_W];
    source = header[HDR_SRC_LSB +: LINK_W];
    if (mode > MODE_POINTER)
      return make_result(tag, source, '0, mode, STATUS_BAD_MODE);
    total = total_weight(eligible, weights);
    if (total == 0)
      return make_result(tag, source, '0, mode, STATUS_NO_ROUTE);
    link = choose_link(eligible, weights, selector(mode, hash, pointer, total));
    return make_result(tag, source, LINK_W'(link), mode, STATUS_OK);
  endfunction

  // weights of one destination from its weight row, which holds ROW_W / WEIGHT_ROW_W of them
  function automatic logic [WEIGHT_ROW_W-1:0] dest_weights(logic [ROW_W-1:0] row, logic [DEST_W-1:0] dest);
    return row[WEIGHT_ROW_W * (int'(dest) % (ROW_W / WEIGHT_ROW_W)) +: WEIGHT_ROW_W];
  endfunction

endpackage
