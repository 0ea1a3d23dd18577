include = "signoff/cmc_top.limits.toml"
design = "designs/cmc_top.json"
patience = 3

[files]
synth = "build/cmc_top/1_synth.v"
odb = "build/cmc_top/6_final.odb"
gds = "build/cmc_top/6_final.gds"

# Bump array: each rail has a bump every 50 um in x and y, on a pad 16 um square that feeds every
# M9 strap of its rail under it. The VSS array stands 21.8 um right of and above the VDD array,
# so it has nine columns where VDD has ten. The points are taken from the power grid.
[power]
# Begin of the bump feed points, written by scripts/bump_sources.tcl: do not edit
sources.VDD = [
  ["M9", 16.535, 4.360], ["M9", 16.535, 8.360], ["M9", 16.535, 12.360], ["M9", 16.535, 16.360],
  ["M9", 10.285, 4.360], ["M9", 10.285, 8.360], ["M9", 10.285, 12.360], ["M9", 10.285, 16.360],
  ["M9", 66.535, 4.360], ["M9", 66.535, 8.360], ["M9", 66.535, 12.360], ["M9", 66.535, 16.360],
  ["M9", 60.285, 4.360], ["M9", 60.285, 8.360], ["M9", 60.285, 12.360], ["M9", 60.285, 16.360],
  ["M9", 54.035, 4.360], ["M9", 54.035, 8.360], ["M9", 54.035, 12.360], ["M9", 54.035, 16.360],
  ["M9", 116.535, 4.360], ["M9", 116.535, 8.360], ["M9", 116.535, 12.360], ["M9", 116.535, 16.360],
  ["M9", 110.285, 4.360], ["M9", 110.285, 8.360], ["M9", 110.285, 12.360], ["M9", 110.285, 16.360],
  ["M9", 104.035, 4.360], ["M9", 104.035, 8.360], ["M9", 104.035, 12.360], ["M9", 104.035, 16.360],
  ["M9", 166.535, 4.360], ["M9", 166.535, 8.360], ["M9", 166.535, 12.360], ["M9", 166.535, 16.360],
  ["M9", 160.285, 4.360], ["M9", 160.285, 8.360], ["M9", 160.285, 12.360], ["M9", 160.285, 16.360],
  ["M9", 154.035, 4.360], ["M9", 154.035, 8.360], ["M9", 154.035, 12.360], ["M9", 154.035, 16.360],
  ["M9", 216.535, 4.360], ["M9", 216.535, 8.360], ["M9", 216.535, 12.360], ["M9", 216.535, 16.360],
  ["M9", 210.285, 4.360], ["M9", 210.285, 8.360], ["M9", 210.285, 12.360], ["M9", 210.285, 16.360],
  ["M9", 204.035, 4.360], ["M9", 204.035, 8.360], ["M9", 204.035, 12.360], ["M9", 204.035, 16.360],
  ["M9", 266.535, 4.360], ["M9", 266.535, 8.360], ["M9", 266.535, 12.360], ["M9", 266.535, 16.360],
  ["M9", 260.285, 4.360], ["M9", 260.285, 8.360], ["M9", 260.285, 12.360], ["M9", 260.285, 16.360],
  ["M9", 254.035, 4.360], ["M9", 254.035, 8.360], ["M9", 254.035, 12.360], ["M9", 254.035, 16.360],
  ["M9", 316.535, 4.360], ["M9", 316.535, 8.360], ["M9", 316.535, 12.360], ["M9", 316.535, 16.360],
  ["M9", 310.285, 4.360], ["M9", 310.285, 8.360], ["M9", 310.285, 12.360], ["M9", 310.285, 16.360],
  ["M9", 304.035, 4.360], ["M9", 304.035, 8.360], ["M9", 304.035, 12.360], ["M9", 304.035, 16.360],
  ["M9", 366.535, 4.360], ["M9", 366.535, 8.360], ["M9", 366.535, 12.360], ["M9", 366.535, 16.360],
  ["M9", 360.285, 4.360], ["M9", 360.285, 8.360], ["M9", 360.285, 12.360], ["M9", 360.285, 16.360],
  ["M9", 354.035, 4.360], ["M9", 354.035, 8.360], ["M9", 354.035, 12.360], ["M9", 354.035, 16.360],
  ["M9", 416.535, 4.360], ["M9", 416.535, 8.360], ["M9", 416.535, 12.360], ["M9", 416.535, 16.360],
  ["M9", 410.285, 4.360], ["M9", 410.285, 8.360], ["M9", 410.285, 12.360], ["M9", 410.285, 16.360],
  ["M9", 404.035, 4.360], ["M9", 404.035, 8.360], ["M9", 404.035, 12.360], ["M9", 404.035, 16.360],
  ["M9", 466.535, 4.360], ["M9", 466.535, 8.360], ["M9", 466.535, 12.360], ["M9", 466.535, 16.360],
  ["M9", 460.285, 4.360], ["M9", 460.285, 8.360], ["M9", 460.285, 12.360], ["M9", 460.285, 16.360],
  ["M9", 454.035, 4.360], ["M9", 454.035, 8.360], ["M9", 454.035, 12.360], ["M9", 454.035, 16.360],
  ["M9", 16.535, 54.360], ["M9", 16.535, 58.360], ["M9", 16.535, 62.360], ["M9", 16.535, 66.360],
  ["M9", 10.285, 54.360], ["M9", 10.285, 58.360], ["M9", 10.285, 62.360], ["M9", 10.285, 66.360],
  ["M9", 66.535, 54.360], ["M9", 66.535, 58.360], ["M9", 66.535, 62.360], ["M9", 66.535, 66.360],
  ["M9", 60.285, 54.360], ["M9", 60.285, 58.360], ["M9", 60.285, 62.360], ["M9", 60.285, 66.360],
  ["M9", 54.035, 54.360], ["M9", 54.035, 58.360], ["M9", 54.035, 62.360], ["M9", 54.035, 66.360],
  ["M9", 116.535, 54.360], ["M9", 116.535, 58.360], ["M9", 116.535, 62.360], ["M9", 116.535, 66.360],
  ["M9", 110.285, 54.360], ["M9", 110.285, 58.360], ["M9", 110.285, 62.360], ["M9", 110.285, 66.360],
  ["M9", 104.035, 54.360], ["M9", 104.035, 58.360], ["M9", 104.035, 62.360], ["M9", 104.035, 66.360],
  ["M9", 166.535, 54.360], ["M9", 166.535, 58.360], ["M9", 166.535, 62.360], ["M9", 166.535, 66.360],
  ["M9", 160.285, 54.360], ["M9", 160.285, 58.360], ["M9", 160.285, 62.360], ["M9", 160.285, 66.360],
  ["M9", 154.035, 54.360], ["M9", 154.035, 58.360], ["M9", 154.035, 62.360], ["M9", 154.035, 66.360],
  ["M9", 216.535, 54.360], ["M9", 216.535, 58.360], ["M9", 216.535, 62.360], ["M9", 216.535, 66.360],
  ["M9", 210.285, 54.360], ["M9", 210.285, 58.360], ["M9", 210.285, 62.360], ["M9", 210.285, 66.360],
  ["M9", 204.035, 54.360], ["M9", 204.035, 58.360], ["M9", 204.035, 62.360], ["M9", 204.035, 66.360],
  ["M9", 266.535, 54.360], ["M9", 266.535, 58.360], ["M9", 266.535, 62.360], ["M9", 266.535, 66.360],
  ["M9", 260.285, 54.360], ["M9", 260.285, 58.360], ["M9", 260.285, 62.360], ["M9", 260.285, 66.360],
  ["M9", 254.035, 54.360], ["M9", 254.035, 58.360], ["M9", 254.035, 62.360], ["M9", 254.035, 66.360],
  ["M9", 316.535, 54.360], ["M9", 316.535, 58.360], ["M9", 316.535, 62.360], ["M9", 316.535, 66.360],
  ["M9", 310.285, 54.360], ["M9", 310.285, 58.360], ["M9", 310.285, 62.360], ["M9", 310.285, 66.360],
  ["M9", 304.035, 54.360], ["M9", 304.035, 58.360], ["M9", 304.035, 62.360], ["M9", 304.035, 66.360],
  ["M9", 366.535, 54.360], ["M9", 366.535, 58.360], ["M9", 366.535, 62.360], ["M9", 366.535, 66.360],
  ["M9", 360.285, 54.360], ["M9", 360.285, 58.360], ["M9", 360.285, 62.360], ["M9", 360.285, 66.360],
  ["M9", 354.035, 54.360], ["M9", 354.035, 58.360], ["M9", 354.035, 62.360], ["M9", 354.035, 66.360],
  ["M9", 416.535, 54.360], ["M9", 416.535, 58.360], ["M9", 416.535, 62.360], ["M9", 416.535, 66.360],
  ["M9", 410.285, 54.360], ["M9", 410.285, 58.360], ["M9", 410.285, 62.360], ["M9", 410.285, 66.360],
  ["M9", 404.035, 54.360], ["M9", 404.035, 58.360], ["M9", 404.035, 62.360], ["M9", 404.035, 66.360],
  ["M9", 466.535, 54.360], ["M9", 466.535, 58.360], ["M9", 466.535, 62.360], ["M9", 466.535, 66.360],
  ["M9", 460.285, 54.360], ["M9", 460.285, 58.360], ["M9", 460.285, 62.360], ["M9", 460.285, 66.360],
  ["M9", 454.035, 54.360], ["M9", 454.035, 58.360], ["M9", 454.035, 62.360], ["M9", 454.035, 66.360],
  ["M9", 16.535, 104.360], ["M9", 16.535, 108.360], ["M9", 16.535, 112.360], ["M9", 16.535, 116.360],
  ["M9", 10.285, 104.360], ["M9", 10.285, 108.360], ["M9", 10.285, 112.360], ["M9", 10.285, 116.360],
  ["M9", 66.535, 104.360], ["M9", 66.535, 108.360], ["M9", 66.535, 112.360], ["M9", 66.535, 116.360],
  ["M9", 60.285, 104.360], ["M9", 60.285, 108.360], ["M9", 60.285, 112.360], ["M9", 60.285, 116.360],
  ["M9", 54.035, 104.360], ["M9", 54.035, 108.360], ["M9", 54.035, 112.360], ["M9", 54.035, 116.360],
  ["M9", 116.535, 104.360], ["M9", 116.535, 108.360], ["M9", 116.535, 112.360], ["M9", 116.535, 116.360],
  ["M9", 110.285, 104.360], ["M9", 110.285, 108.360], ["M9", 110.285, 112.360], ["M9", 110.285, 116.360],
  ["M9", 104.035, 104.360], ["M9", 104.035, 108.360], ["M9", 104.035, 112.360], ["M9", 104.035, 116.360],
  ["M9", 166.535, 104.360], ["M9", 166.535, 108.360], ["M9", 166.535, 112.360], ["M9", 166.535, 116.360],
  ["M9", 160.285, 104.360], ["M9", 160.285, 108.360], ["M9", 160.285, 112.360], ["M9", 160.285, 116.360],
  ["M9", 154.035, 104.360], ["M9", 154.035, 108.360], ["M9", 154.035, 112.360], ["M9", 154.035, 116.360],
  ["M9", 216.535, 104.360], ["M9", 216.535, 108.360], ["M9", 216.535, 112.360], ["M9", 216.535, 116.360],
  ["M9", 210.285, 104.360], ["M9", 210.285, 108.360], ["M9", 210.285, 112.360], ["M9", 210.285, 116.360],
  ["M9", 204.035, 104.360], ["M9", 204.035, 108.360], ["M9", 204.035, 112.360], ["M9", 204.035, 116.360],
  ["M9", 266.535, 104.360], ["M9", 266.535, 108.360], ["M9", 266.535, 112.360], ["M9", 266.535, 116.360],
  ["M9", 260.285, 104.360], ["M9", 260.285, 108.360], ["M9", 260.285, 112.360], ["M9", 260.285, 116.360],
  ["M9", 254.035, 104.360], ["M9", 254.035, 108.360], ["M9", 254.035, 112.360], ["M9", 254.035, 116.360],
  ["M9", 316.535, 104.360], ["M9", 316.535, 108.360], ["M9", 316.535, 112.360], ["M9", 316.535, 116.360],
  ["M9", 310.285, 104.360], ["M9", 310.285, 108.360], ["M9", 310.285, 112.360], ["M9", 310.285, 116.360],
  ["M9", 304.035, 104.360], ["M9", 304.035, 108.360], ["M9", 304.035, 112.360], ["M9", 304.035, 116.360],
  ["M9", 366.535, 104.360], ["M9", 366.535, 108.360], ["M9", 366.535, 112.360], ["M9", 366.535, 116.360],
  ["M9", 360.285, 104.360], ["M9", 360.285, 108.360], ["M9", 360.285, 112.360], ["M9", 360.285, 116.360],
  ["M9", 354.035, 104.360], ["M9", 354.035, 108.360], ["M9", 354.035, 112.360], ["M9", 354.035, 116.360],
  ["M9", 416.535, 104.360], ["M9", 416.535, 108.360], ["M9", 416.535, 112.360], ["M9", 416.535, 116.360],
  ["M9", 410.285, 104.360], ["M9", 410.285, 108.360], ["M9", 410.285, 112.360], ["M9", 410.285, 116.360],
  ["M9", 404.035, 104.360], ["M9", 404.035, 108.360], ["M9", 404.035, 112.360], ["M9", 404.035, 116.360],
  ["M9", 466.535, 104.360], ["M9", 466.535, 108.360], ["M9", 466.535, 112.360], ["M9", 466.535, 116.360],
  ["M9", 460.285, 104.360], ["M9", 460.285, 108.360], ["M9", 460.285, 112.360], ["M9", 460.285, 116.360],
  ["M9", 454.035, 104.360], ["M9", 454.035, 108.360], ["M9", 454.035, 112.360], ["M9", 454.035, 116.360],
  ["M9", 16.535, 154.360], ["M9", 16.535, 158.360], ["M9", 16.535, 162.360], ["M9", 16.535, 166.360],
  ["M9", 10.285, 154.360], ["M9", 10.285, 158.360], ["M9", 10.285, 162.360], ["M9", 10.285, 166.360],
  ["M9", 66.535, 154.360], ["M9", 66.535, 158.360], ["M9", 66.535, 162.360], ["M9", 66.535, 166.360],
  ["M9", 60.285, 154.360], ["M9", 60.285, 158.360], ["M9", 60.285, 162.360], ["M9", 60.285, 166.360],
  ["M9", 54.035, 154.360], ["M9", 54.035, 158.360], ["M9", 54.035, 162.360], ["M9", 54.035, 166.360],
  ["M9", 116.535, 154.360], ["M9", 116.535, 158.360], ["M9", 116.535, 162.360], ["M9", 116.535, 166.360],
  ["M9", 110.285, 154.360], ["M9", 110.285, 158.360], ["M9", 110.285, 162.360], ["M9", 110.285, 166.360],
  ["M9", 104.035, 154.360], ["M9", 104.035, 158.360], ["M9", 104.035, 162.360], ["M9", 104.035, 166.360],
  ["M9", 166.535, 154.360], ["M9", 166.535, 158.360], ["M9", 166.535, 162.360], ["M9", 166.535, 166.360],
  ["M9", 160.285, 154.360], ["M9", 160.285, 158.360], ["M9", 160.285, 162.360], ["M9", 160.285, 166.360],
  ["M9", 154.035, 154.360], ["M9", 154.035, 158.360], ["M9", 154.035, 162.360], ["M9", 154.035, 166.360],
  ["M9", 216.535, 154.360], ["M9", 216.535, 158.360], ["M9", 216.535, 162.360], ["M9", 216.535, 166.360],
  ["M9", 210.285, 154.360], ["M9", 210.285, 158.360], ["M9", 210.285, 162.360], ["M9", 210.285, 166.360],
  ["M9", 204.035, 154.360], ["M9", 204.035, 158.360], ["M9", 204.035, 162.360], ["M9", 204.035, 166.360],
  ["M9", 266.535, 154.360], ["M9", 266.535, 158.360], ["M9", 266.535, 162.360], ["M9", 266.535, 166.360],
  ["M9", 260.285, 154.360], ["M9", 260.285, 158.360], ["M9", 260.285, 162.360], ["M9", 260.285, 166.360],
  ["M9", 254.035, 154.360], ["M9", 254.035, 158.360], ["M9", 254.035, 162.360], ["M9", 254.035, 166.360],
  ["M9", 316.535, 154.360], ["M9", 316.535, 158.360], ["M9", 316.535, 162.360], ["M9", 316.535, 166.360],
  ["M9", 310.285, 154.360], ["M9", 310.285, 158.360], ["M9", 310.285, 162.360], ["M9", 310.285, 166.360],
  ["M9", 304.035, 154.360], ["M9", 304.035, 158.360], ["M9", 304.035, 162.360], ["M9", 304.035, 166.360],
  ["M9", 366.535, 154.360], ["M9", 366.535, 158.360], ["M9", 366.535, 162.360], ["M9", 366.535, 166.360],
  ["M9", 360.285, 154.360], ["M9", 360.285, 158.360], ["M9", 360.285, 162.360], ["M9", 360.285, 166.360],
  ["M9", 354.035, 154.360], ["M9", 354.035, 158.360], ["M9", 354.035, 162.360], ["M9", 354.035, 166.360],
  ["M9", 416.535, 154.360], ["M9", 416.535, 158.360], ["M9", 416.535, 162.360], ["M9", 416.535, 166.360],
  ["M9", 410.285, 154.360], ["M9", 410.285, 158.360], ["M9", 410.285, 162.360], ["M9", 410.285, 166.360],
  ["M9", 404.035, 154.360], ["M9", 404.035, 158.360], ["M9", 404.035, 162.360], ["M9", 404.035, 166.360],
  ["M9", 466.535, 154.360], ["M9", 466.535, 158.360], ["M9", 466.535, 162.360], ["M9", 466.535, 166.360],
  ["M9", 460.285, 154.360], ["M9", 460.285, 158.360], ["M9", 460.285, 162.360], ["M9", 460.285, 166.360],
  ["M9", 454.035, 154.360], ["M9", 454.035, 158.360], ["M9", 454.035, 162.360], ["M9", 454.035, 166.360],
  ["M9", 16.535, 204.360], ["M9", 16.535, 208.360], ["M9", 16.535, 212.360], ["M9", 16.535, 216.360],
  ["M9", 10.285, 204.360], ["M9", 10.285, 208.360], ["M9", 10.285, 212.360], ["M9", 10.285, 216.360],
  ["M9", 66.535, 204.360], ["M9", 66.535, 208.360], ["M9", 66.535, 212.360], ["M9", 66.535, 216.360],
  ["M9", 60.285, 204.360], ["M9", 60.285, 208.360], ["M9", 60.285, 212.360], ["M9", 60.285, 216.360],
  ["M9", 54.035, 204.360], ["M9", 54.035, 208.360], ["M9", 54.035, 212.360], ["M9", 54.035, 216.360],
  ["M9", 116.535, 204.360], ["M9", 116.535, 208.360], ["M9", 116.535, 212.360], ["M9", 116.535, 216.360],
  ["M9", 110.285, 204.360], ["M9", 110.285, 208.360], ["M9", 110.285, 212.360], ["M9", 110.285, 216.360],
  ["M9", 104.035, 204.360], ["M9", 104.035, 208.360], ["M9", 104.035, 212.360], ["M9", 104.035, 216.360],
  ["M9", 166.535, 204.360], ["M9", 166.535, 208.360], ["M9", 166.535, 212.360], ["M9", 166.535, 216.360],
  ["M9", 160.285, 204.360], ["M9", 160.285, 208.360], ["M9", 160.285, 212.360], ["M9", 160.285, 216.360],
  ["M9", 154.035, 204.360], ["M9", 154.035, 208.360], ["M9", 154.035, 212.360], ["M9", 154.035, 216.360],
  ["M9", 216.535, 204.360], ["M9", 216.535, 208.360], ["M9", 216.535, 212.360], ["M9", 216.535, 216.360],
  ["M9", 210.285, 204.360], ["M9", 210.285, 208.360], ["M9", 210.285, 212.360], ["M9", 210.285, 216.360],
  ["M9", 204.035, 204.360], ["M9", 204.035, 208.360], ["M9", 204.035, 212.360], ["M9", 204.035, 216.360],
  ["M9", 266.535, 204.360], ["M9", 266.535, 208.360], ["M9", 266.535, 212.360], ["M9", 266.535, 216.360],
  ["M9", 260.285, 204.360], ["M9", 260.285, 208.360], ["M9", 260.285, 212.360], ["M9", 260.285, 216.360],
  ["M9", 254.035, 204.360], ["M9", 254.035, 208.360], ["M9", 254.035, 212.360], ["M9", 254.035, 216.360],
  ["M9", 316.535, 204.360], ["M9", 316.535, 208.360], ["M9", 316.535, 212.360], ["M9", 316.535, 216.360],
  ["M9", 310.285, 204.360], ["M9", 310.285, 208.360], ["M9", 310.285, 212.360], ["M9", 310.285, 216.360],
  ["M9", 304.035, 204.360], ["M9", 304.035, 208.360], ["M9", 304.035, 212.360], ["M9", 304.035, 216.360],
  ["M9", 366.535, 204.360], ["M9", 366.535, 208.360], ["M9", 366.535, 212.360], ["M9", 366.535, 216.360],
  ["M9", 360.285, 204.360], ["M9", 360.285, 208.360], ["M9", 360.285, 212.360], ["M9", 360.285, 216.360],
  ["M9", 354.035, 204.360], ["M9", 354.035, 208.360], ["M9", 354.035, 212.360], ["M9", 354.035, 216.360],
  ["M9", 416.535, 204.360], ["M9", 416.535, 208.360], ["M9", 416.535, 212.360], ["M9", 416.535, 216.360],
  ["M9", 410.285, 204.360], ["M9", 410.285, 208.360], ["M9", 410.285, 212.360], ["M9", 410.285, 216.360],
  ["M9", 404.035, 204.360], ["M9", 404.035, 208.360], ["M9", 404.035, 212.360], ["M9", 404.035, 216.360],
  ["M9", 466.535, 204.360], ["M9", 466.535, 208.360], ["M9", 466.535, 212.360], ["M9", 466.535, 216.360],
  ["M9", 460.285, 204.360], ["M9", 460.285, 208.360], ["M9", 460.285, 212.360], ["M9", 460.285, 216.360],
  ["M9", 454.035, 204.360], ["M9", 454.035, 208.360], ["M9", 454.035, 212.360], ["M9", 454.035, 216.360],
]
sources.VSS = [
  ["M9", 38.410, 26.160], ["M9", 38.410, 30.160], ["M9", 38.410, 34.160], ["M9", 38.410, 38.160],
  ["M9", 32.160, 26.160], ["M9", 32.160, 30.160], ["M9", 32.160, 34.160], ["M9", 32.160, 38.160],
  ["M9", 25.910, 26.160], ["M9", 25.910, 30.160], ["M9", 25.910, 34.160], ["M9", 25.910, 38.160],
  ["M9", 88.410, 26.160], ["M9", 88.410, 30.160], ["M9", 88.410, 34.160], ["M9", 88.410, 38.160],
  ["M9", 82.160, 26.160], ["M9", 82.160, 30.160], ["M9", 82.160, 34.160], ["M9", 82.160, 38.160],
  ["M9", 75.910, 26.160], ["M9", 75.910, 30.160], ["M9", 75.910, 34.160], ["M9", 75.910, 38.160],
  ["M9", 138.410, 26.160], ["M9", 138.410, 30.160], ["M9", 138.410, 34.160], ["M9", 138.410, 38.160],
  ["M9", 132.160, 26.160], ["M9", 132.160, 30.160], ["M9", 132.160, 34.160], ["M9", 132.160, 38.160],
  ["M9", 125.910, 26.160], ["M9", 125.910, 30.160], ["M9", 125.910, 34.160], ["M9", 125.910, 38.160],
  ["M9", 188.410, 26.160], ["M9", 188.410, 30.160], ["M9", 188.410, 34.160], ["M9", 188.410, 38.160],
  ["M9", 182.160, 26.160], ["M9", 182.160, 30.160], ["M9", 182.160, 34.160], ["M9", 182.160, 38.160],
  ["M9", 175.910, 26.160], ["M9", 175.910, 30.160], ["M9", 175.910, 34.160], ["M9", 175.910, 38.160],
  ["M9", 238.410, 26.160], ["M9", 238.410, 30.160], ["M9", 238.410, 34.160], ["M9", 238.410, 38.160],
  ["M9", 232.160, 26.160], ["M9", 232.160, 30.160], ["M9", 232.160, 34.160], ["M9", 232.160, 38.160],
  ["M9", 225.910, 26.160], ["M9", 225.910, 30.160], ["M9", 225.910, 34.160], ["M9", 225.910, 38.160],
  ["M9", 288.410, 26.160], ["M9", 288.410, 30.160], ["M9", 288.410, 34.160], ["M9", 288.410, 38.160],
  ["M9", 282.160, 26.160], ["M9", 282.160, 30.160], ["M9", 282.160, 34.160], ["M9", 282.160, 38.160],
  ["M9", 275.910, 26.160], ["M9", 275.910, 30.160], ["M9", 275.910, 34.160], ["M9", 275.910, 38.160],
  ["M9", 338.410, 26.160], ["M9", 338.410, 30.160], ["M9", 338.410, 34.160], ["M9", 338.410, 38.160],
  ["M9", 332.160, 26.160], ["M9", 332.160, 30.160], ["M9", 332.160, 34.160], ["M9", 332.160, 38.160],
  ["M9", 325.910, 26.160], ["M9", 325.910, 30.160], ["M9", 325.910, 34.160], ["M9", 325.910, 38.160],
  ["M9", 388.410, 26.160], ["M9", 388.410, 30.160], ["M9", 388.410, 34.160], ["M9", 388.410, 38.160],
  ["M9", 382.160, 26.160], ["M9", 382.160, 30.160], ["M9", 382.160, 34.160], ["M9", 382.160, 38.160],
  ["M9", 375.910, 26.160], ["M9", 375.910, 30.160], ["M9", 375.910, 34.160], ["M9", 375.910, 38.160],
  ["M9", 438.410, 26.160], ["M9", 438.410, 30.160], ["M9", 438.410, 34.160], ["M9", 438.410, 38.160],
  ["M9", 432.160, 26.160], ["M9", 432.160, 30.160], ["M9", 432.160, 34.160], ["M9", 432.160, 38.160],
  ["M9", 425.910, 26.160], ["M9", 425.910, 30.160], ["M9", 425.910, 34.160], ["M9", 425.910, 38.160],
  ["M9", 38.410, 76.160], ["M9", 38.410, 80.160], ["M9", 38.410, 84.160], ["M9", 38.410, 88.160],
  ["M9", 32.160, 76.160], ["M9", 32.160, 80.160], ["M9", 32.160, 84.160], ["M9", 32.160, 88.160],
  ["M9", 25.910, 76.160], ["M9", 25.910, 80.160], ["M9", 25.910, 84.160], ["M9", 25.910, 88.160],
  ["M9", 88.410, 76.160], ["M9", 88.410, 80.160], ["M9", 88.410, 84.160], ["M9", 88.410, 88.160],
  ["M9", 82.160, 76.160], ["M9", 82.160, 80.160], ["M9", 82.160, 84.160], ["M9", 82.160, 88.160],
  ["M9", 75.910, 76.160], ["M9", 75.910, 80.160], ["M9", 75.910, 84.160], ["M9", 75.910, 88.160],
  ["M9", 138.410, 76.160], ["M9", 138.410, 80.160], ["M9", 138.410, 84.160], ["M9", 138.410, 88.160],
  ["M9", 132.160, 76.160], ["M9", 132.160, 80.160], ["M9", 132.160, 84.160], ["M9", 132.160, 88.160],
  ["M9", 125.910, 76.160], ["M9", 125.910, 80.160], ["M9", 125.910, 84.160], ["M9", 125.910, 88.160],
  ["M9", 188.410, 76.160], ["M9", 188.410, 80.160], ["M9", 188.410, 84.160], ["M9", 188.410, 88.160],
  ["M9", 182.160, 76.160], ["M9", 182.160, 80.160], ["M9", 182.160, 84.160], ["M9", 182.160, 88.160],
  ["M9", 175.910, 76.160], ["M9", 175.910, 80.160], ["M9", 175.910, 84.160], ["M9", 175.910, 88.160],
  ["M9", 238.410, 76.160], ["M9", 238.410, 80.160], ["M9", 238.410, 84.160], ["M9", 238.410, 88.160],
  ["M9", 232.160, 76.160], ["M9", 232.160, 80.160], ["M9", 232.160, 84.160], ["M9", 232.160, 88.160],
  ["M9", 225.910, 76.160], ["M9", 225.910, 80.160], ["M9", 225.910, 84.160], ["M9", 225.910, 88.160],
  ["M9", 288.410, 76.160], ["M9", 288.410, 80.160], ["M9", 288.410, 84.160], ["M9", 288.410, 88.160],
  ["M9", 282.160, 76.160], ["M9", 282.160, 80.160], ["M9", 282.160, 84.160], ["M9", 282.160, 88.160],
  ["M9", 275.910, 76.160], ["M9", 275.910, 80.160], ["M9", 275.910, 84.160], ["M9", 275.910, 88.160],
  ["M9", 338.410, 76.160], ["M9", 338.410, 80.160], ["M9", 338.410, 84.160], ["M9", 338.410, 88.160],
  ["M9", 332.160, 76.160], ["M9", 332.160, 80.160], ["M9", 332.160, 84.160], ["M9", 332.160, 88.160],
  ["M9", 325.910, 76.160], ["M9", 325.910, 80.160], ["M9", 325.910, 84.160], ["M9", 325.910, 88.160],
  ["M9", 388.410, 76.160], ["M9", 388.410, 80.160], ["M9", 388.410, 84.160], ["M9", 388.410, 88.160],
  ["M9", 382.160, 76.160], ["M9", 382.160, 80.160], ["M9", 382.160, 84.160], ["M9", 382.160, 88.160],
  ["M9", 375.910, 76.160], ["M9", 375.910, 80.160], ["M9", 375.910, 84.160], ["M9", 375.910, 88.160],
  ["M9", 438.410, 76.160], ["M9", 438.410, 80.160], ["M9", 438.410, 84.160], ["M9", 438.410, 88.160],
  ["M9", 432.160, 76.160], ["M9", 432.160, 80.160], ["M9", 432.160, 84.160], ["M9", 432.160, 88.160],
  ["M9", 425.910, 76.160], ["M9", 425.910, 80.160], ["M9", 425.910, 84.160], ["M9", 425.910, 88.160],
  ["M9", 38.410, 126.160], ["M9", 38.410, 130.160], ["M9", 38.410, 134.160], ["M9", 38.410, 138.160],
  ["M9", 32.160, 126.160], ["M9", 32.160, 130.160], ["M9", 32.160, 134.160], ["M9", 32.160, 138.160],
  ["M9", 25.910, 126.160], ["M9", 25.910, 130.160], ["M9", 25.910, 134.160], ["M9", 25.910, 138.160],
  ["M9", 88.410, 126.160], ["M9", 88.410, 130.160], ["M9", 88.410, 134.160], ["M9", 88.410, 138.160],
  ["M9", 82.160, 126.160], ["M9", 82.160, 130.160], ["M9", 82.160, 134.160], ["M9", 82.160, 138.160],
  ["M9", 75.910, 126.160], ["M9", 75.910, 130.160], ["M9", 75.910, 134.160], ["M9", 75.910, 138.160],
  ["M9", 138.410, 126.160], ["M9", 138.410, 130.160], ["M9", 138.410, 134.160], ["M9", 138.410, 138.160],
  ["M9", 132.160, 126.160], ["M9", 132.160, 130.160], ["M9", 132.160, 134.160], ["M9", 132.160, 138.160],
  ["M9", 125.910, 126.160], ["M9", 125.910, 130.160], ["M9", 125.910, 134.160], ["M9", 125.910, 138.160],
  ["M9", 188.410, 126.160], ["M9", 188.410, 130.160], ["M9", 188.410, 134.160], ["M9", 188.410, 138.160],
  ["M9", 182.160, 126.160], ["M9", 182.160, 130.160], ["M9", 182.160, 134.160], ["M9", 182.160, 138.160],
  ["M9", 175.910, 126.160], ["M9", 175.910, 130.160], ["M9", 175.910, 134.160], ["M9", 175.910, 138.160],
  ["M9", 238.410, 126.160], ["M9", 238.410, 130.160], ["M9", 238.410, 134.160], ["M9", 238.410, 138.160],
  ["M9", 232.160, 126.160], ["M9", 232.160, 130.160], ["M9", 232.160, 134.160], ["M9", 232.160, 138.160],
  ["M9", 225.910, 126.160], ["M9", 225.910, 130.160], ["M9", 225.910, 134.160], ["M9", 225.910, 138.160],
  ["M9", 288.410, 126.160], ["M9", 288.410, 130.160], ["M9", 288.410, 134.160], ["M9", 288.410, 138.160],
  ["M9", 282.160, 126.160], ["M9", 282.160, 130.160], ["M9", 282.160, 134.160], ["M9", 282.160, 138.160],
  ["M9", 275.910, 126.160], ["M9", 275.910, 130.160], ["M9", 275.910, 134.160], ["M9", 275.910, 138.160],
  ["M9", 338.410, 126.160], ["M9", 338.410, 130.160], ["M9", 338.410, 134.160], ["M9", 338.410, 138.160],
  ["M9", 332.160, 126.160], ["M9", 332.160, 130.160], ["M9", 332.160, 134.160], ["M9", 332.160, 138.160],
  ["M9", 325.910, 126.160], ["M9", 325.910, 130.160], ["M9", 325.910, 134.160], ["M9", 325.910, 138.160],
  ["M9", 388.410, 126.160], ["M9", 388.410, 130.160], ["M9", 388.410, 134.160], ["M9", 388.410, 138.160],
  ["M9", 382.160, 126.160], ["M9", 382.160, 130.160], ["M9", 382.160, 134.160], ["M9", 382.160, 138.160],
  ["M9", 375.910, 126.160], ["M9", 375.910, 130.160], ["M9", 375.910, 134.160], ["M9", 375.910, 138.160],
  ["M9", 438.410, 126.160], ["M9", 438.410, 130.160], ["M9", 438.410, 134.160], ["M9", 438.410, 138.160],
  ["M9", 432.160, 126.160], ["M9", 432.160, 130.160], ["M9", 432.160, 134.160], ["M9", 432.160, 138.160],
  ["M9", 425.910, 126.160], ["M9", 425.910, 130.160], ["M9", 425.910, 134.160], ["M9", 425.910, 138.160],
  ["M9", 38.410, 176.160], ["M9", 38.410, 180.160], ["M9", 38.410, 184.160], ["M9", 38.410, 188.160],
  ["M9", 32.160, 176.160], ["M9", 32.160, 180.160], ["M9", 32.160, 184.160], ["M9", 32.160, 188.160],
  ["M9", 25.910, 176.160], ["M9", 25.910, 180.160], ["M9", 25.910, 184.160], ["M9", 25.910, 188.160],
  ["M9", 88.410, 176.160], ["M9", 88.410, 180.160], ["M9", 88.410, 184.160], ["M9", 88.410, 188.160],
  ["M9", 82.160, 176.160], ["M9", 82.160, 180.160], ["M9", 82.160, 184.160], ["M9", 82.160, 188.160],
  ["M9", 75.910, 176.160], ["M9", 75.910, 180.160], ["M9", 75.910, 184.160], ["M9", 75.910, 188.160],
  ["M9", 138.410, 176.160], ["M9", 138.410, 180.160], ["M9", 138.410, 184.160], ["M9", 138.410, 188.160],
  ["M9", 132.160, 176.160], ["M9", 132.160, 180.160], ["M9", 132.160, 184.160], ["M9", 132.160, 188.160],
  ["M9", 125.910, 176.160], ["M9", 125.910, 180.160], ["M9", 125.910, 184.160], ["M9", 125.910, 188.160],
  ["M9", 188.410, 176.160], ["M9", 188.410, 180.160], ["M9", 188.410, 184.160], ["M9", 188.410, 188.160],
  ["M9", 182.160, 176.160], ["M9", 182.160, 180.160], ["M9", 182.160, 184.160], ["M9", 182.160, 188.160],
  ["M9", 175.910, 176.160], ["M9", 175.910, 180.160], ["M9", 175.910, 184.160], ["M9", 175.910, 188.160],
  ["M9", 238.410, 176.160], ["M9", 238.410, 180.160], ["M9", 238.410, 184.160], ["M9", 238.410, 188.160],
  ["M9", 232.160, 176.160], ["M9", 232.160, 180.160], ["M9", 232.160, 184.160], ["M9", 232.160, 188.160],
  ["M9", 225.910, 176.160], ["M9", 225.910, 180.160], ["M9", 225.910, 184.160], ["M9", 225.910, 188.160],
  ["M9", 288.410, 176.160], ["M9", 288.410, 180.160], ["M9", 288.410, 184.160], ["M9", 288.410, 188.160],
  ["M9", 282.160, 176.160], ["M9", 282.160, 180.160], ["M9", 282.160, 184.160], ["M9", 282.160, 188.160],
  ["M9", 275.910, 176.160], ["M9", 275.910, 180.160], ["M9", 275.910, 184.160], ["M9", 275.910, 188.160],
  ["M9", 338.410, 176.160], ["M9", 338.410, 180.160], ["M9", 338.410, 184.160], ["M9", 338.410, 188.160],
  ["M9", 332.160, 176.160], ["M9", 332.160, 180.160], ["M9", 332.160, 184.160], ["M9", 332.160, 188.160],
  ["M9", 325.910, 176.160], ["M9", 325.910, 180.160], ["M9", 325.910, 184.160], ["M9", 325.910, 188.160],
  ["M9", 388.410, 176.160], ["M9", 388.410, 180.160], ["M9", 388.410, 184.160], ["M9", 388.410, 188.160],
  ["M9", 382.160, 176.160], ["M9", 382.160, 180.160], ["M9", 382.160, 184.160], ["M9", 382.160, 188.160],
  ["M9", 375.910, 176.160], ["M9", 375.910, 180.160], ["M9", 375.910, 184.160], ["M9", 375.910, 188.160],
  ["M9", 438.410, 176.160], ["M9", 438.410, 180.160], ["M9", 438.410, 184.160], ["M9", 438.410, 188.160],
  ["M9", 432.160, 176.160], ["M9", 432.160, 180.160], ["M9", 432.160, 184.160], ["M9", 432.160, 188.160],
  ["M9", 425.910, 176.160], ["M9", 425.910, 180.160], ["M9", 425.910, 184.160], ["M9", 425.910, 188.160],
  ["M9", 38.410, 226.160], ["M9", 38.410, 230.160], ["M9", 38.410, 234.160], ["M9", 38.410, 238.160],
  ["M9", 32.160, 226.160], ["M9", 32.160, 230.160], ["M9", 32.160, 234.160], ["M9", 32.160, 238.160],
  ["M9", 25.910, 226.160], ["M9", 25.910, 230.160], ["M9", 25.910, 234.160], ["M9", 25.910, 238.160],
  ["M9", 88.410, 226.160], ["M9", 88.410, 230.160], ["M9", 88.410, 234.160], ["M9", 88.410, 238.160],
  ["M9", 82.160, 226.160], ["M9", 82.160, 230.160], ["M9", 82.160, 234.160], ["M9", 82.160, 238.160],
  ["M9", 75.910, 226.160], ["M9", 75.910, 230.160], ["M9", 75.910, 234.160], ["M9", 75.910, 238.160],
  ["M9", 138.410, 226.160], ["M9", 138.410, 230.160], ["M9", 138.410, 234.160], ["M9", 138.410, 238.160],
  ["M9", 132.160, 226.160], ["M9", 132.160, 230.160], ["M9", 132.160, 234.160], ["M9", 132.160, 238.160],
  ["M9", 125.910, 226.160], ["M9", 125.910, 230.160], ["M9", 125.910, 234.160], ["M9", 125.910, 238.160],
  ["M9", 188.410, 226.160], ["M9", 188.410, 230.160], ["M9", 188.410, 234.160], ["M9", 188.410, 238.160],
  ["M9", 182.160, 226.160], ["M9", 182.160, 230.160], ["M9", 182.160, 234.160], ["M9", 182.160, 238.160],
  ["M9", 175.910, 226.160], ["M9", 175.910, 230.160], ["M9", 175.910, 234.160], ["M9", 175.910, 238.160],
  ["M9", 238.410, 226.160], ["M9", 238.410, 230.160], ["M9", 238.410, 234.160], ["M9", 238.410, 238.160],
  ["M9", 232.160, 226.160], ["M9", 232.160, 230.160], ["M9", 232.160, 234.160], ["M9", 232.160, 238.160],
  ["M9", 225.910, 226.160], ["M9", 225.910, 230.160], ["M9", 225.910, 234.160], ["M9", 225.910, 238.160],
  ["M9", 288.410, 226.160], ["M9", 288.410, 230.160], ["M9", 288.410, 234.160], ["M9", 288.410, 238.160],
  ["M9", 282.160, 226.160], ["M9", 282.160, 230.160], ["M9", 282.160, 234.160], ["M9", 282.160, 238.160],
  ["M9", 275.910, 226.160], ["M9", 275.910, 230.160], ["M9", 275.910, 234.160], ["M9", 275.910, 238.160],
  ["M9", 338.410, 226.160], ["M9", 338.410, 230.160], ["M9", 338.410, 234.160], ["M9", 338.410, 238.160],
  ["M9", 332.160, 226.160], ["M9", 332.160, 230.160], ["M9", 332.160, 234.160], ["M9", 332.160, 238.160],
  ["M9", 325.910, 226.160], ["M9", 325.910, 230.160], ["M9", 325.910, 234.160], ["M9", 325.910, 238.160],
  ["M9", 388.410, 226.160], ["M9", 388.410, 230.160], ["M9", 388.410, 234.160], ["M9", 388.410, 238.160],
  ["M9", 382.160, 226.160], ["M9", 382.160, 230.160], ["M9", 382.160, 234.160], ["M9", 382.160, 238.160],
  ["M9", 375.910, 226.160], ["M9", 375.910, 230.160], ["M9", 375.910, 234.160], ["M9", 375.910, 238.160],
  ["M9", 438.410, 226.160], ["M9", 438.410, 230.160], ["M9", 438.410, 234.160], ["M9", 438.410, 238.160],
  ["M9", 432.160, 226.160], ["M9", 432.160, 230.160], ["M9", 432.160, 234.160], ["M9", 432.160, 238.160],
  ["M9", 425.910, 226.160], ["M9", 425.910, 230.160], ["M9", 425.910, 234.160], ["M9", 425.910, 238.160],
]
# End of the bump feed points

[[macro]]
name = "cmc_bank"
lef = "build/cmc_bank/cmc_bank.lef"
gds = "build/cmc_bank/6_final.gds"
lib = { slow = "build/cmc_bank/cmc_bank.ss.lib", typical = "build/cmc_bank/cmc_bank.tt.lib", fast = "build/cmc_bank/cmc_bank.ff.lib" }

[[macro]]
name = "cmc_writeback"
lef = "build/cmc_writeback/cmc_writeback.lef"
gds = "build/cmc_writeback/6_final.gds"
lib = { slow = "build/cmc_writeback/cmc_writeback.ss.lib", typical = "build/cmc_writeback/cmc_writeback.tt.lib", fast = "build/cmc_writeback/cmc_writeback.ff.lib" }

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["flow/sdc/cmc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/cmc_top.shift.sdc"]

# scan chains are stitched after synthesis, and again after the clock tree
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains by placement and by leaf clock net"

# Unused fields of the interface
[[allow]]
what = "unread_input"
names = ["req0_data[0]", "req0_data[1]", "req0_data[2]", "req0_data[3]", "req0_data[4]", "req0_data[5]", "req0_data[6]", "req0_data[7]", "req0_data[8]", "req0_data[9]", "req0_data[10]", "req0_data[11]", "req0_data[12]", "req0_data[13]", "req0_data[14]", "req0_data[15]", "req0_data[16]", "req1_data[0]", "req1_data[1]", "req1_data[2]", "req1_data[3]", "req1_data[4]", "req1_data[5]", "req1_data[6]", "req1_data[7]", "req1_data[8]", "req1_data[9]", "req1_data[10]", "req1_data[11]", "req1_data[12]", "req1_data[13]", "req1_data[14]", "req1_data[15]", "req1_data[16]", "req2_data[0]", "req2_data[1]", "req2_data[2]", "req2_data[3]", "req2_data[4]", "req2_data[5]", "req2_data[6]", "req2_data[7]", "req2_data[8]", "req2_data[9]", "req2_data[10]", "req2_data[11]", "req2_data[12]", "req2_data[13]", "req2_data[14]", "req2_data[15]", "req2_data[16]", "req3_data[0]", "req3_data[1]", "req3_data[2]", "req3_data[3]", "req3_data[4]", "req3_data[5]", "req3_data[6]", "req3_data[7]", "req3_data[8]", "req3_data[9]", "req3_data[10]", "req3_data[11]", "req3_data[12]", "req3_data[13]", "req3_data[14]", "req3_data[15]", "req3_data[16]"]
reason = "bits 16:0 of a request are reserved and ignored (Interface, request fields)"

[[allow]]
what = "unread_input"
names = ["apb_wdata[3]", "apb_wdata[4]", "apb_wdata[5]", "apb_wdata[6]", "apb_wdata[7]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "no register names these bits, which are ignored on a write (Interface, registers)"

[[allow]]
what = "constant_output"
names = ["apb_rdata[3]", "apb_rdata[7]", "apb_rdata[20]", "apb_rdata[21]", "apb_rdata[23]", "apb_rdata[26]", "apb_rdata[27]", "apb_rdata[28]", "apb_rdata[29]", "apb_rdata[31]"]
reason = "these bits read as 0 in every register: no other register names them, and they are 0 in the ID value 0x434D_4301 (Interface, registers)"

# Crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["clear_ack", "clear_req", "core_wait", "status_ack", "status_req", "table_ack", "table_req", "apb_rst_n"]
reason = "handshake toggles, the core's wait level and the APB side's reset state, each through a two-stage cmc_sync in the other domain"

[[crossing]]
scheme = "qualified"
from = ["clear_command_inst"]
to = ["clear_base", "clear_inst", "clear_size", "u_config.full_walk_q"]
reason = "the clear command is held in the APB domain until its request toggle, synchronized, loads it into the core domain"

[[crossing]]
scheme = "qualified"
from = ["table_size", "table_inject", "table_enable", "table_base"]
to = ["u_config.g_table[0].size_q", "u_config.g_table[0].inject_q", "u_config.g_table[0].enable_q", "u_config.g_table[0].base_q", "u_config.g_table[1].size_q", "u_config.g_table[1].inject_q", "u_config.g_table[1].enable_q", "u_config.g_table[1].base_q", "u_config.g_table[2].size_q", "u_config.g_table[2].inject_q", "u_config.g_table[2].enable_q", "u_config.g_table[2].base_q", "u_config.g_table[3].size_q", "u_config.g_table[3].inject_q", "u_config.g_table[3].enable_q", "u_config.g_table[3].base_q"]
reason = "the instance table is held in the APB domain until its request toggle, synchronized, loads it into each bank's copy in the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_sent", "u_config.errors_sent"]
to = ["u_apb.snap_busy", "u_apb.snap_clear_ack", "u_apb.snap_aborted", "u_apb.snap_inst", "u_apb.snap_range_lost", "u_apb.error_q"]
reason = "status and error flags are held in the core domain until the status request toggle, synchronized, samples them into the APB domain"

# Reset ports
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "the core reset is synchronized in the core domain before use"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["bs_req_valid*"]
modes = ["func"]
reason = "the backing-store port's valid register takes the rst_n pin so that a waiting request is withdrawn at the first clock edge after the pin falls; bs_req_valid is that register's output, and the backing store and the fence counter both sample it one edge later, so a value taken near the pin's edge has most of a cycle to settle and both see the same handshake"

[[crossing]]
scheme = "reset"
from = ["preset_n"]
to = ["u_apb_reset_sync.stage1"]
modes = ["func"]
reason = "the APB reset is synchronized in the APB domain before use"

[[crossing]]
scheme = "reset"
from = ["preset_n"]
to = ["u_config.u_apb_pin_sync.stage1"]
modes = ["func"]
reason = "the core domain also synchronizes the APB reset pin, so that it sees an APB reset inside the shortest core reset"
