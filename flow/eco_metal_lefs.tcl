# technology, the three cell flavours, the extra flops and the macros, as the connected layout uses them
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach name {asap7sc7p5t_DFFHQNH2V2X asap7sc7p5t_DFFHQNV2X fakeregfile_128x64 fakeram7_256x32} {
  read_lef $::env(PLATFORM_DIR)/lef/$name.lef
}
