# Layout and timing views of the kit's cells and of the macro, read in place

proc read_kit_lefs {platform} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL SRAM} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
}

# Every flavour of one corner (TT, SS or FF), in the releases the flow reads
proc read_kit_libraries {platform corner} {
  suppress_message STA 1212
  foreach flavour {RVT LVT SLVT SRAM} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
      read_liberty $library
    }
  }

  # The macro has a typical view only, used at every corner.
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
}
