include = "signoff/gurk_tlb.limits.toml"
design = "design.json"

# The die is ten times the bank's area, whose router check and deck took
# 25 and 34 minutes, so every tool gets three times the usual hour
patience = 3

# The partitions' routed views. The placement-stage ones are read with
# -D bank_views=build/tlb_bank/place_views -D xbar_views=build/tlb_xbar/place_views
# -D tree=_tree, the timing views that carry the partitions' planned tree.
[vars]
bank_views = "build/tlb_bank"
xbar_views = "build/tlb_xbar"
tree = ""

[files]
synth = "build/gurk_tlb/synth.v"
odb = "build/gurk_tlb/final.odb"
gds = "build/gurk_tlb/final.gds"

# Supply bumps on a 50 um pitch for each rail: VDD at 25 + 50i um and VSS at
# 50 + 50j um in x and y. Each 16 um pad feeds the M9 strap of its rail that
# runs under it, at four points 4 um apart.
[power]
sources.VDD = [
  ["M9", 32.540, 19.000], ["M9", 32.540, 23.000], ["M9", 32.540, 27.000], ["M9", 32.540, 31.000],
  ["M9", 32.540, 69.000], ["M9", 32.540, 73.000], ["M9", 32.540, 77.000], ["M9", 32.540, 81.000],
  ["M9", 32.540, 119.000], ["M9", 32.540, 123.000], ["M9", 32.540, 127.000], ["M9", 32.540, 131.000],
  ["M9", 32.540, 169.000], ["M9", 32.540, 173.000], ["M9", 32.540, 177.000], ["M9", 32.540, 181.000],
  ["M9", 32.540, 219.000], ["M9", 32.540, 223.000], ["M9", 32.540, 227.000], ["M9", 32.540, 231.000],
  ["M9", 32.540, 269.000], ["M9", 32.540, 273.000], ["M9", 32.540, 277.000], ["M9", 32.540, 281.000],
  ["M9", 32.540, 319.000], ["M9", 32.540, 323.000], ["M9", 32.540, 327.000], ["M9", 32.540, 331.000],
  ["M9", 32.540, 369.000], ["M9", 32.540, 373.000], ["M9", 32.540, 377.000], ["M9", 32.540, 381.000],
  ["M9", 82.540, 19.000], ["M9", 82.540, 23.000], ["M9", 82.540, 27.000], ["M9", 82.540, 31.000],
  ["M9", 82.540, 69.000], ["M9", 82.540, 73.000], ["M9", 82.540, 77.000], ["M9", 82.540, 81.000],
  ["M9", 82.540, 119.000], ["M9", 82.540, 123.000], ["M9", 82.540, 127.000], ["M9", 82.540, 131.000],
  ["M9", 82.540, 169.000], ["M9", 82.540, 173.000], ["M9", 82.540, 177.000], ["M9", 82.540, 181.000],
  ["M9", 82.540, 219.000], ["M9", 82.540, 223.000], ["M9", 82.540, 227.000], ["M9", 82.540, 231.000],
  ["M9", 82.540, 269.000], ["M9", 82.540, 273.000], ["M9", 82.540, 277.000], ["M9", 82.540, 281.000],
  ["M9", 82.540, 319.000], ["M9", 82.540, 323.000], ["M9", 82.540, 327.000], ["M9", 82.540, 331.000],
  ["M9", 82.540, 369.000], ["M9", 82.540, 373.000], ["M9", 82.540, 377.000], ["M9", 82.540, 381.000],
  ["M9", 132.540, 19.000], ["M9", 132.540, 23.000], ["M9", 132.540, 27.000], ["M9", 132.540, 31.000],
  ["M9", 132.540, 69.000], ["M9", 132.540, 73.000], ["M9", 132.540, 77.000], ["M9", 132.540, 81.000],
  ["M9", 132.540, 119.000], ["M9", 132.540, 123.000], ["M9", 132.540, 127.000], ["M9", 132.540, 131.000],
  ["M9", 132.540, 169.000], ["M9", 132.540, 173.000], ["M9", 132.540, 177.000], ["M9", 132.540, 181.000],
  ["M9", 132.540, 219.000], ["M9", 132.540, 223.000], ["M9", 132.540, 227.000], ["M9", 132.540, 231.000],
  ["M9", 132.540, 269.000], ["M9", 132.540, 273.000], ["M9", 132.540, 277.000], ["M9", 132.540, 281.000],
  ["M9", 132.540, 319.000], ["M9", 132.540, 323.000], ["M9", 132.540, 327.000], ["M9", 132.540, 331.000],
  ["M9", 132.540, 369.000], ["M9", 132.540, 373.000], ["M9", 132.540, 377.000], ["M9", 132.540, 381.000],
  ["M9", 182.540, 19.000], ["M9", 182.540, 23.000], ["M9", 182.540, 27.000], ["M9", 182.540, 31.000],
  ["M9", 182.540, 69.000], ["M9", 182.540, 73.000], ["M9", 182.540, 77.000], ["M9", 182.540, 81.000],
  ["M9", 182.540, 119.000], ["M9", 182.540, 123.000], ["M9", 182.540, 127.000], ["M9", 182.540, 131.000],
  ["M9", 182.540, 169.000], ["M9", 182.540, 173.000], ["M9", 182.540, 177.000], ["M9", 182.540, 181.000],
  ["M9", 182.540, 219.000], ["M9", 182.540, 223.000], ["M9", 182.540, 227.000], ["M9", 182.540, 231.000],
  ["M9", 182.540, 269.000], ["M9", 182.540, 273.000], ["M9", 182.540, 277.000], ["M9", 182.540, 281.000],
  ["M9", 182.540, 319.000], ["M9", 182.540, 323.000], ["M9", 182.540, 327.000], ["M9", 182.540, 331.000],
  ["M9", 182.540, 369.000], ["M9", 182.540, 373.000], ["M9", 182.540, 377.000], ["M9", 182.540, 381.000],
  ["M9", 232.540, 19.000], ["M9", 232.540, 23.000], ["M9", 232.540, 27.000], ["M9", 232.540, 31.000],
  ["M9", 232.540, 69.000], ["M9", 232.540, 73.000], ["M9", 232.540, 77.000], ["M9", 232.540, 81.000],
  ["M9", 232.540, 119.000], ["M9", 232.540, 123.000], ["M9", 232.540, 127.000], ["M9", 232.540, 131.000],
  ["M9", 232.540, 169.000], ["M9", 232.540, 173.000], ["M9", 232.540, 177.000], ["M9", 232.540, 181.000],
  ["M9", 232.540, 219.000], ["M9", 232.540, 223.000], ["M9", 232.540, 227.000], ["M9", 232.540, 231.000],
  ["M9", 232.540, 269.000], ["M9", 232.540, 273.000], ["M9", 232.540, 277.000], ["M9", 232.540, 281.000],
  ["M9", 232.540, 319.000], ["M9", 232.540, 323.000], ["M9", 232.540, 327.000], ["M9", 232.540, 331.000],
  ["M9", 232.540, 369.000], ["M9", 232.540, 373.000], ["M9", 232.540, 377.000], ["M9", 232.540, 381.000],
  ["M9", 282.540, 19.000], ["M9", 282.540, 23.000], ["M9", 282.540, 27.000], ["M9", 282.540, 31.000],
  ["M9", 282.540, 69.000], ["M9", 282.540, 73.000], ["M9", 282.540, 77.000], ["M9", 282.540, 81.000],
  ["M9", 282.540, 119.000], ["M9", 282.540, 123.000], ["M9", 282.540, 127.000], ["M9", 282.540, 131.000],
  ["M9", 282.540, 169.000], ["M9", 282.540, 173.000], ["M9", 282.540, 177.000], ["M9", 282.540, 181.000],
  ["M9", 282.540, 219.000], ["M9", 282.540, 223.000], ["M9", 282.540, 227.000], ["M9", 282.540, 231.000],
  ["M9", 282.540, 269.000], ["M9", 282.540, 273.000], ["M9", 282.540, 277.000], ["M9", 282.540, 281.000],
  ["M9", 282.540, 319.000], ["M9", 282.540, 323.000], ["M9", 282.540, 327.000], ["M9", 282.540, 331.000],
  ["M9", 282.540, 369.000], ["M9", 282.540, 373.000], ["M9", 282.540, 377.000], ["M9", 282.540, 381.000],
  ["M9", 332.540, 19.000], ["M9", 332.540, 23.000], ["M9", 332.540, 27.000], ["M9", 332.540, 31.000],
  ["M9", 332.540, 69.000], ["M9", 332.540, 73.000], ["M9", 332.540, 77.000], ["M9", 332.540, 81.000],
  ["M9", 332.540, 119.000], ["M9", 332.540, 123.000], ["M9", 332.540, 127.000], ["M9", 332.540, 131.000],
  ["M9", 332.540, 169.000], ["M9", 332.540, 173.000], ["M9", 332.540, 177.000], ["M9", 332.540, 181.000],
  ["M9", 332.540, 219.000], ["M9", 332.540, 223.000], ["M9", 332.540, 227.000], ["M9", 332.540, 231.000],
  ["M9", 332.540, 269.000], ["M9", 332.540, 273.000], ["M9", 332.540, 277.000], ["M9", 332.540, 281.000],
  ["M9", 332.540, 319.000], ["M9", 332.540, 323.000], ["M9", 332.540, 327.000], ["M9", 332.540, 331.000],
  ["M9", 332.540, 369.000], ["M9", 332.540, 373.000], ["M9", 332.540, 377.000], ["M9", 332.540, 381.000],
  ["M9", 382.540, 19.000], ["M9", 382.540, 23.000], ["M9", 382.540, 27.000], ["M9", 382.540, 31.000],
  ["M9", 382.540, 69.000], ["M9", 382.540, 73.000], ["M9", 382.540, 77.000], ["M9", 382.540, 81.000],
  ["M9", 382.540, 119.000], ["M9", 382.540, 123.000], ["M9", 382.540, 127.000], ["M9", 382.540, 131.000],
  ["M9", 382.540, 169.000], ["M9", 382.540, 173.000], ["M9", 382.540, 177.000], ["M9", 382.540, 181.000],
  ["M9", 382.540, 219.000], ["M9", 382.540, 223.000], ["M9", 382.540, 227.000], ["M9", 382.540, 231.000],
  ["M9", 382.540, 269.000], ["M9", 382.540, 273.000], ["M9", 382.540, 277.000], ["M9", 382.540, 281.000],
  ["M9", 382.540, 319.000], ["M9", 382.540, 323.000], ["M9", 382.540, 327.000], ["M9", 382.540, 331.000],
  ["M9", 382.540, 369.000], ["M9", 382.540, 373.000], ["M9", 382.540, 377.000], ["M9", 382.540, 381.000]
]
sources.VSS = [
  ["M9", 55.540, 44.000], ["M9", 55.540, 48.000], ["M9", 55.540, 52.000], ["M9", 55.540, 56.000],
  ["M9", 55.540, 94.000], ["M9", 55.540, 98.000], ["M9", 55.540, 102.000], ["M9", 55.540, 106.000],
  ["M9", 55.540, 144.000], ["M9", 55.540, 148.000], ["M9", 55.540, 152.000], ["M9", 55.540, 156.000],
  ["M9", 55.540, 194.000], ["M9", 55.540, 198.000], ["M9", 55.540, 202.000], ["M9", 55.540, 206.000],
  ["M9", 55.540, 244.000], ["M9", 55.540, 248.000], ["M9", 55.540, 252.000], ["M9", 55.540, 256.000],
  ["M9", 55.540, 294.000], ["M9", 55.540, 298.000], ["M9", 55.540, 302.000], ["M9", 55.540, 306.000],
  ["M9", 55.540, 344.000], ["M9", 55.540, 348.000], ["M9", 55.540, 352.000], ["M9", 55.540, 356.000],
  ["M9", 55.540, 394.000], ["M9", 55.540, 398.000], ["M9", 55.540, 402.000], ["M9", 55.540, 406.000],
  ["M9", 105.540, 44.000], ["M9", 105.540, 48.000], ["M9", 105.540, 52.000], ["M9", 105.540, 56.000],
  ["M9", 105.540, 94.000], ["M9", 105.540, 98.000], ["M9", 105.540, 102.000], ["M9", 105.540, 106.000],
  ["M9", 105.540, 144.000], ["M9", 105.540, 148.000], ["M9", 105.540, 152.000], ["M9", 105.540, 156.000],
  ["M9", 105.540, 194.000], ["M9", 105.540, 198.000], ["M9", 105.540, 202.000], ["M9", 105.540, 206.000],
  ["M9", 105.540, 244.000], ["M9", 105.540, 248.000], ["M9", 105.540, 252.000], ["M9", 105.540, 256.000],
  ["M9", 105.540, 294.000], ["M9", 105.540, 298.000], ["M9", 105.540, 302.000], ["M9", 105.540, 306.000],
  ["M9", 105.540, 344.000], ["M9", 105.540, 348.000], ["M9", 105.540, 352.000], ["M9", 105.540, 356.000],
  ["M9", 105.540, 394.000], ["M9", 105.540, 398.000], ["M9", 105.540, 402.000], ["M9", 105.540, 406.000],
  ["M9", 155.540, 44.000], ["M9", 155.540, 48.000], ["M9", 155.540, 52.000], ["M9", 155.540, 56.000],
  ["M9", 155.540, 94.000], ["M9", 155.540, 98.000], ["M9", 155.540, 102.000], ["M9", 155.540, 106.000],
  ["M9", 155.540, 144.000], ["M9", 155.540, 148.000], ["M9", 155.540, 152.000], ["M9", 155.540, 156.000],
  ["M9", 155.540, 194.000], ["M9", 155.540, 198.000], ["M9", 155.540, 202.000], ["M9", 155.540, 206.000],
  ["M9", 155.540, 244.000], ["M9", 155.540, 248.000], ["M9", 155.540, 252.000], ["M9", 155.540, 256.000],
  ["M9", 155.540, 294.000], ["M9", 155.540, 298.000], ["M9", 155.540, 302.000], ["M9", 155.540, 306.000],
  ["M9", 155.540, 344.000], ["M9", 155.540, 348.000], ["M9", 155.540, 352.000], ["M9", 155.540, 356.000],
  ["M9", 155.540, 394.000], ["M9", 155.540, 398.000], ["M9", 155.540, 402.000], ["M9", 155.540, 406.000],
  ["M9", 205.540, 44.000], ["M9", 205.540, 48.000], ["M9", 205.540, 52.000], ["M9", 205.540, 56.000],
  ["M9", 205.540, 94.000], ["M9", 205.540, 98.000], ["M9", 205.540, 102.000], ["M9", 205.540, 106.000],
  ["M9", 205.540, 144.000], ["M9", 205.540, 148.000], ["M9", 205.540, 152.000], ["M9", 205.540, 156.000],
  ["M9", 205.540, 194.000], ["M9", 205.540, 198.000], ["M9", 205.540, 202.000], ["M9", 205.540, 206.000],
  ["M9", 205.540, 244.000], ["M9", 205.540, 248.000], ["M9", 205.540, 252.000], ["M9", 205.540, 256.000],
  ["M9", 205.540, 294.000], ["M9", 205.540, 298.000], ["M9", 205.540, 302.000], ["M9", 205.540, 306.000],
  ["M9", 205.540, 344.000], ["M9", 205.540, 348.000], ["M9", 205.540, 352.000], ["M9", 205.540, 356.000],
  ["M9", 205.540, 394.000], ["M9", 205.540, 398.000], ["M9", 205.540, 402.000], ["M9", 205.540, 406.000],
  ["M9", 255.540, 44.000], ["M9", 255.540, 48.000], ["M9", 255.540, 52.000], ["M9", 255.540, 56.000],
  ["M9", 255.540, 94.000], ["M9", 255.540, 98.000], ["M9", 255.540, 102.000], ["M9", 255.540, 106.000],
  ["M9", 255.540, 144.000], ["M9", 255.540, 148.000], ["M9", 255.540, 152.000], ["M9", 255.540, 156.000],
  ["M9", 255.540, 194.000], ["M9", 255.540, 198.000], ["M9", 255.540, 202.000], ["M9", 255.540, 206.000],
  ["M9", 255.540, 244.000], ["M9", 255.540, 248.000], ["M9", 255.540, 252.000], ["M9", 255.540, 256.000],
  ["M9", 255.540, 294.000], ["M9", 255.540, 298.000], ["M9", 255.540, 302.000], ["M9", 255.540, 306.000],
  ["M9", 255.540, 344.000], ["M9", 255.540, 348.000], ["M9", 255.540, 352.000], ["M9", 255.540, 356.000],
  ["M9", 255.540, 394.000], ["M9", 255.540, 398.000], ["M9", 255.540, 402.000], ["M9", 255.540, 406.000],
  ["M9", 305.540, 44.000], ["M9", 305.540, 48.000], ["M9", 305.540, 52.000], ["M9", 305.540, 56.000],
  ["M9", 305.540, 94.000], ["M9", 305.540, 98.000], ["M9", 305.540, 102.000], ["M9", 305.540, 106.000],
  ["M9", 305.540, 144.000], ["M9", 305.540, 148.000], ["M9", 305.540, 152.000], ["M9", 305.540, 156.000],
  ["M9", 305.540, 194.000], ["M9", 305.540, 198.000], ["M9", 305.540, 202.000], ["M9", 305.540, 206.000],
  ["M9", 305.540, 244.000], ["M9", 305.540, 248.000], ["M9", 305.540, 252.000], ["M9", 305.540, 256.000],
  ["M9", 305.540, 294.000], ["M9", 305.540, 298.000], ["M9", 305.540, 302.000], ["M9", 305.540, 306.000],
  ["M9", 305.540, 344.000], ["M9", 305.540, 348.000], ["M9", 305.540, 352.000], ["M9", 305.540, 356.000],
  ["M9", 305.540, 394.000], ["M9", 305.540, 398.000], ["M9", 305.540, 402.000], ["M9", 305.540, 406.000],
  ["M9", 355.540, 44.000], ["M9", 355.540, 48.000], ["M9", 355.540, 52.000], ["M9", 355.540, 56.000],
  ["M9", 355.540, 94.000], ["M9", 355.540, 98.000], ["M9", 355.540, 102.000], ["M9", 355.540, 106.000],
  ["M9", 355.540, 144.000], ["M9", 355.540, 148.000], ["M9", 355.540, 152.000], ["M9", 355.540, 156.000],
  ["M9", 355.540, 194.000], ["M9", 355.540, 198.000], ["M9", 355.540, 202.000], ["M9", 355.540, 206.000],
  ["M9", 355.540, 244.000], ["M9", 355.540, 248.000], ["M9", 355.540, 252.000], ["M9", 355.540, 256.000],
  ["M9", 355.540, 294.000], ["M9", 355.540, 298.000], ["M9", 355.540, 302.000], ["M9", 355.540, 306.000],
  ["M9", 355.540, 344.000], ["M9", 355.540, 348.000], ["M9", 355.540, 352.000], ["M9", 355.540, 356.000],
  ["M9", 355.540, 394.000], ["M9", 355.540, 398.000], ["M9", 355.540, 402.000], ["M9", 355.540, 406.000],
  ["M9", 405.540, 44.000], ["M9", 405.540, 48.000], ["M9", 405.540, 52.000], ["M9", 405.540, 56.000],
  ["M9", 405.540, 94.000], ["M9", 405.540, 98.000], ["M9", 405.540, 102.000], ["M9", 405.540, 106.000],
  ["M9", 405.540, 144.000], ["M9", 405.540, 148.000], ["M9", 405.540, 152.000], ["M9", 405.540, 156.000],
  ["M9", 405.540, 194.000], ["M9", 405.540, 198.000], ["M9", 405.540, 202.000], ["M9", 405.540, 206.000],
  ["M9", 405.540, 244.000], ["M9", 405.540, 248.000], ["M9", 405.540, 252.000], ["M9", 405.540, 256.000],
  ["M9", 405.540, 294.000], ["M9", 405.540, 298.000], ["M9", 405.540, 302.000], ["M9", 405.540, 306.000],
  ["M9", 405.540, 344.000], ["M9", 405.540, 348.000], ["M9", 405.540, 352.000], ["M9", 405.540, 356.000],
  ["M9", 405.540, 394.000], ["M9", 405.540, 398.000], ["M9", 405.540, 402.000], ["M9", 405.540, 406.000]
]

[[macro]]
name = "fakeram_256x128"
model = "rtl/models/fakeram_256x128.v"

[[macro]]
name = "fakeram7_128x64"
model = "rtl/models/fakeram7_128x64.v"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis; test_mode only bypasses the reset synchronizers for scan"

# Write data above the widest register field, INV_CTX[11:0]; the register
# map gives no field there, so writes leave those bits unread
[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a field above bit 11, and the register map ignores those write bits"

# Register port crossings between clk_reg and clk. The request and the
# acknowledge each pass a two-flop synchronizer; address, write data and
# read data are held by the four-phase handshake and loaded through clock
# gates that the synchronized request or acknowledge opens.
[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
to = ["u_registers.u_request_sync.stage1_reg"]
reason = "register port request into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.ack_q_reg"]
reason = "register port acknowledge into clk_reg"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata"]
reason = "held while reg_req is high, loaded once the synchronized request opens the command gate"

[[crossing]]
scheme = "qualified"
from = ["u_registers.rdata_q[*]_reg"]
to = ["u_reg_port.rdata_q[*]_reg"]
reason = "held while the acknowledge is high, loaded once the synchronized acknowledge opens the read data gate"

# Resets, asserted asynchronously and released through their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
reason = "the register port reset, released through its synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset, released through its synchronizers"

[[macro]]
name = "tlb_bank"
lef = "$bank_views/tlb_bank.lef"
gds = "build/tlb_bank/final.gds"
lib = { slow = "$bank_views/tlb_bank_ss$tree.lib", typical = "$bank_views/tlb_bank_tt$tree.lib", fast = "$bank_views/tlb_bank_ff$tree.lib" }

[[macro]]
name = "tlb_xbar"
lef = "$xbar_views/tlb_xbar.lef"
gds = "build/tlb_xbar/final.gds"
lib = { slow = "$xbar_views/tlb_xbar_ss$tree.lib", typical = "$xbar_views/tlb_xbar_tt$tree.lib", fast = "$xbar_views/tlb_xbar_ff$tree.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/gurk_tlb.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/gurk_tlb.sdc"]
vars = { MODE = "shift" }

# Scan ports: half the shift period on each side while shifting; in the
# functional mode the chains stand still and the pins get a tenth of the period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.09]
output_ns = [0.0, 0.09]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Resets and test mode: asynchronous or static, bounded by set_max_delay
[[timing.port]]
name = "rst_*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "clk*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Functional ports while shifting: the functional budgets, against the 10 ns shift clocks
[[timing.port]]
name = "cluster_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "walker_*"
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
