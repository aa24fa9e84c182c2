# ============================================================================
# topmetal2.drc
# TopMetal2 spacing beside wide lines, on the sealed and filled chip
# ============================================================================
#
# Rule TM2.bR of the SG13G2 layout rules (the kit's libs.doc/doc/
# SG13G2_os_layout_rules.pdf, section 5.25, TopMetal2): where at least one
# of two TopMetal2 lines is wider than 5.0 um and they run side by side for
# more than 50.0 um, they stand at least 5.0 um apart. It is one of the
# kit's recommended rules. The kit's main deck, which sign-off runs with its
# recommended rules, checks it shielded and so misses pairs of two wide
# lines; this deck looks through other shapes. The three values are read
# from the kit's rule table
# ($PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/
# sg13g2_tech_default.json), keys TM2_bR, TM2_bR_w and TM2_bR_cr; a missing
# table or key stops the deck with an error. Drawn TopMetal2 (134/0) is
# checked outside inductor regions (IND, 27/0), as the rule states; fill
# (134/22) has rules of its own.
#
# Sign-off runs it among its decks (signoff/pcmrx.toml, [decks] own) with
# $input, $top_cell and $report set. `make deck-test` runs it on small
# layouts that break the rule and on some that don't (scripts/deck_test.py).

require "json"

source($input, $top_cell)
report("TopMetal2 spacing beside wide lines (TM2.bR)", $report)

pdk_root = ENV["PDK_ROOT"].to_s
raise "topmetal2.drc: PDK_ROOT is not set" if pdk_root.empty?
table_path = File.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                       "rule_decks", "sg13g2_tech_default.json")
raise "topmetal2.drc: no rule table at #{table_path}" unless File.file?(table_path)

# The table holds the values at its top or under one object; the keys are
# looked for wherever they stand.
def find_rule(node, key)
  return node[key] if node.is_a?(Hash) && node.key?(key)
  children = node.is_a?(Hash) ? node.values : (node.is_a?(Array) ? node : [])
  children.each do |child|
    value = find_rule(child, key)
    return value unless value.nil?
  end
  nil
end

table = JSON.parse(File.read(table_path))
values = {}
["TM2_bR", "TM2_bR_w", "TM2_bR_cr"].each do |key|
  value = find_rule(table, key)
  raise "topmetal2.drc: #{key} missing from #{table_path}" if value.nil?
  values[key] = value.to_f
end
space = values["TM2_bR"]
wide = values["TM2_bR_w"]
run = values["TM2_bR_cr"]
puts "topmetal2.drc: space #{space} um beside lines wider than #{wide} um over runs of more than #{run} um"

deep

topmetal2 = polygons(134, 0) - polygons(27, 0)

# A line wider than the width survives shrinking by half of it on each side
wide_lines = topmetal2.sized(-wide / 2.0).sized(wide / 2.0)

# Every TopMetal2 edge against every wide line's edge. The check looks
# through other shapes (transparent): a shielded check finds no pair of two
# wide lines, since each of them stands on both layers and hides the other
# (scripts/deck_test.py holds such pairs). Looking through adds no false
# pair where TM2.a (2.0 um width) and TM2.b (2.0 um space) hold, as a line
# between two others puts them at least 6.0 um apart. Each pair is found
# from both sides, so the markers are the merged gaps, one for each pair of
# lines.
pairs = topmetal2.sep(wide_lines, space, projection_limits(run + 0.001, nil), transparent)
markers = pairs.polygons.merged
markers.output("TM2.bR",
               "Min. space beside a line wider than #{wide} um, over a run of more than #{run} um, is #{space} um")
puts "topmetal2.drc: TM2.bR #{markers.count} markers"
markers.each { |marker| puts "topmetal2.drc: TM2.bR at #{marker.bbox.center}" }
