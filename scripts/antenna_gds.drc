# Antenna check of a final GDS, flat through every cell and macro (KLayout DRC)
#   klayout -b -r scripts/antenna_gds.drc -rd input=GDS -rd top=CELL -rd out=REPORT.txt
#
# check_antennas, and so sign-off's antenna check, sees a macro or a hardened
# partition only through the pin areas of its LEF view. This deck reads the
# drawn layers of the whole GDS, the metal and gates inside the SRAMs and the
# partitions included, and checks the sky130hd technology LEF's antenna rules
# (the flow platform's sky130_fd_sc_hd.tlef) one layer at a time, as the
# layers are made:
#   - li1 and met1 to met5: side area (perimeter times the layer's THICKNESS)
#     of the layer's shapes that are joined to a gate by that layer and the
#     layers below it, over the area of those gates (ANTENNADIFFSIDEAREARATIO);
#   - mcon and via to via4: the cut area, likewise (ANTENNADIFFAREARATIO).
# Diffusion (a driver's source and drain, a diode) raises the limit only where
# it is joined by that layer or the layers below it, as the piecewise-linear
# rules give it: a component with diffusion area D may reach
#   li1 75 + 450 D, mcon 3 + 18 D, via to via4 6 + 36 D (the rules' lines,
#   exact from D = 0.0225 um2 up), and met1 to met5 2600 + 400 D (the rule's
#   line from 0.0225 up); without diffusion, li1 75, mcon 3, vias 6, metals 400.
# A metal component is therefore checked twice: at 400 where no diffusion is
# joined, and at 2600 + 400 D in any case. Diffusion areas between 0 and
# 0.0225 um2, where the rules rise steeply, are taken at the line's value, which
# is above the rule's; no cell of the kit has so small a source or drain.
#
# Layers (sky130 GDS numbers): diff 65/20, poly 66/20, licon1 66/44, li1 67/20,
# mcon 67/44, met1 68/20, via 68/44, met2 69/20, via2 69/44, met3 70/20,
# via3 70/44, met4 71/20, via4 71/44, met5 72/20. The flow's GDS draws the
# pins of the top and of each partition on datatype 16 only, so each metal's
# pin datatype counts as that metal. Gate: diff under poly. Diffusion joined to
# a net: diff outside poly (taps are layer 65/44 and not counted).
#
# Blocks are the top cell's children, other than the kit's standard cells,
# that hold gates: the SRAM macros and the hardened partitions. Of each
# component's gate area, the part inside a block is given apart (block_gate_um2),
# counted as a diode whose area raises the limit by 1e-9 an um2, which changes
# no verdict.
#
# The report has one line per component of a signal net on a layer that is
# over its limit (VIOLATION) or within a tenth of it (NEAR):
#   VIOLATION|NEAR layer ratio limit gate_um2 metal_um2 diff_um2 block_gate_um2 x1 y1 x2 y2 probes
# with the bounding box of the component's shapes on that layer (um) and up
# to eight boxes of its largest shapes (x1,y1,x2,y2;...), a line
#   SUPPLY n components of VDD,VSS left out
# and a last line
#   CHECKED <layers> VIOLATIONS <n>
# written only when every layer was checked.

deep
threads(($threads || "4").to_i)
source($input, $top)

diff = input(65, 20)
poly = input(66, 20)
licon = input(66, 44)
li1 = input(67, 20) + input(67, 16)
mcon = input(67, 44)
met1 = input(68, 20) + input(68, 16)
via = input(68, 44)
met2 = input(69, 20) + input(69, 16)
via2 = input(69, 44)
met3 = input(70, 20) + input(70, 16)
via3 = input(70, 44)
met4 = input(71, 20) + input(71, 16)
via4 = input(71, 44)
met5 = input(72, 20) + input(72, 16)

gate = diff & poly
sd = diff - poly

# Gates inside the blocks: a box over each block cell, in that cell
poly_index = source.layout.find_layer(66, 20)
blocks = []
source.cell_obj.each_child_cell do |index|
  cell = source.layout.cell(index)
  next if cell.name.start_with?("sky130_fd_sc_hd__")
  blocks << cell.name if poly_index && !cell.bbox_per_layer(poly_index).empty?
end
block_gate = blocks.empty? ? gate - gate : gate & blocks.map { |name| extent(name) }.inject(:+)
block_diode = [block_gate, 1e-9]

metal_layers = {"li1" => li1, "mcon" => mcon, "met1" => met1, "via" => via, "met2" => met2, "via2" => via2,
                "met3" => met3, "via3" => via3, "met4" => met4, "via4" => via4, "met5" => met5}

# Violations by component: KLayout gives each violating component's metal as
# polygons that share the component's figures, so they are merged into one
# line with the bounding box of them all. The same component in several
# copies of a cell (a partition's own wiring, say) has the same figures and
# shares one line, whose box then spans those copies.
found = {}
checked = []

# Every check runs at NEAR times the rule's limit, so that components within
# a tenth of their limit are listed too (NEAR lines); only a component over
# the limit itself is a VIOLATION
NEAR = 0.9

record = lambda do |name, errors, with_diffusion_only = false|
  errors.data.each do |polygon|
    props = {}
    polygon.properties.each { |k, v| props[k.to_s] = v }
    # adiodes holds the diffusion's area, then the gate area inside blocks
    areas = [props["adiodes"]].flatten.map(&:to_f)
    raise "antenna_gds.drc: #{name}: a violation without its two diode areas: #{props.inspect}" unless areas.size == 2
    diodes, inside = areas
    # the second check of a metal judges the components with diffusion; one
    # without any has its line from the first check
    next if with_diffusion_only && diodes == 0.0
    limit = props["max_ratio_eff"] || props["max_ratio"]
    unless props["ratio"] && limit && props["agate"]
      raise "antenna_gds.drc: #{name}: a violation without its ratio, limit or gate area: #{props.inspect}"
    end
    # the checks run at NEAR times each limit; the rule's own limit is this
    limit = limit.to_f / NEAR
    metal = props["ametal_eff"] || props["ametal"] || 0.0
    key = [name, props["ratio"].to_f.round(3), limit.to_f.round(3), props["agate"].to_f.round(6), metal.to_f.round(4),
           diodes.round(6), inside.round(6)]
    found[key] ||= [RBA::Box.new, polygon, metal_layers[name], []]
    found[key][0] += polygon.bbox
    found[key][3] << polygon
  end
end

connect(gate, poly)
connect(block_gate, poly)
connect(poly, licon)
connect(sd, licon)
connect(licon, li1)
record.call("li1", antenna_check(gate, perimeter_only(li1, 0.1), 75.0 * NEAR, [sd, 450.0 * NEAR], block_diode))
checked << "li1"

connect(li1, mcon)
record.call("mcon", antenna_check(gate, mcon, 3.0 * NEAR, [sd, 18.0 * NEAR], block_diode))
checked << "mcon"

metals = [[met1, "met1", 0.35, via, "via"], [met2, "met2", 0.35, via2, "via2"], [met3, "met3", 0.8, via3, "via3"],
          [met4, "met4", 0.8, via4, "via4"], [met5, "met5", 1.2, nil, nil]]
below = mcon
metals.each do |metal, name, thickness, cut, cut_name|
  connect(below, metal)
  side = perimeter_only(metal, thickness)
  record.call(name, antenna_check(gate, side, 400.0 * NEAR, sd, block_diode))
  record.call(name, antenna_check(gate, side, 2600.0 * NEAR, [sd, 400.0 * NEAR], block_diode), true)
  checked << name
  if cut
    connect(metal, cut)
    record.call(cut_name, antenna_check(gate, cut, 6.0 * NEAR, [sd, 36.0 * NEAR], block_diode))
    checked << cut_name
    below = cut
  end
end

# Supply nets are left out, as check_antennas leaves them out: with every
# layer joined, the net of each violating component is found from one of its
# shapes, and a net that carries a supply's label (the top's met5 pin texts,
# SUPPLIES) is counted apart. Such a component is a piece of the grid, or of
# a macro's own supply wiring, before the layer that joins it to the grid's
# diffusion.
supplies = ($supplies || "VDD,VSS").split(",")
connect(met5, labels(72, 5))
l2n = l2n_data
supply_count = 0
found.delete_if do |(name, ratio, limit, agate, metal, diodes, inside), (box, polygon, layer, _boxes)|
  trapezoids = polygon.decompose_trapezoids
  point = trapezoids.empty? ? polygon.bbox.center : trapezoids[0].bbox.center
  net = l2n.probe_net(layer.data, RBA::DPoint.new(point.x * 0.001, point.y * 0.001))
  raise "antenna_gds.drc: no net under the #{name} violation at #{point}" unless net
  supply = supplies.include?(net.expanded_name) || supplies.include?(net.name.to_s)
  supply_count += 1 if supply
  supply
end

File.open($out, "w") do |file|
  found.each do |(name, ratio, limit, agate, metal, diodes, inside), (box, _polygon, _layer, boxes)|
    # the boxes of the three largest shapes, by which antenna_names.py finds
    # the nets
    probes = boxes.sort_by { |p| -p.area }.first(3).map { |p| p.decompose_trapezoids.map(&:bbox) }.flatten
    probes = probes.sort_by { |b| -b.area }.first(8).map do |b|
      format("%.3f,%.3f,%.3f,%.3f", b.left * 0.001, b.bottom * 0.001, b.right * 0.001, b.top * 0.001)
    end
    file.puts format("%s %s %.1f %.1f %.4f %.3f %.4f %.4f %.3f %.3f %.3f %.3f %s", ratio > limit ? "VIOLATION" : "NEAR",
                     name, ratio, limit, agate, metal, diodes, inside, box.left * 0.001, box.bottom * 0.001,
                     box.right * 0.001, box.top * 0.001, probes.join(";"))
  end
  file.puts "SUPPLY #{supply_count} components of #{supplies.join(',')} left out"
  file.puts "BLOCKS #{blocks.empty? ? 'none' : blocks.join(',')}"
  file.puts "CHECKED #{checked.join(',')} VIOLATIONS #{found.count { |(_n, ratio, limit), _v| ratio > limit }}"
end
