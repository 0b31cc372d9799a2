# M9 straps under the bump pads, from final.def by scripts/bump_sources.py (40 um pitch, 16 um pads, 5 points along each strap under a pad)
[power.sources]
# VDD: 60 pads, 900 points
VDD = [
  ["M9", 7.960, 3.155],
  ["M9", 7.960, 6.855],
  ["M9", 7.960, 10.555],
  ["M9", 7.960, 14.255],
  ["M9", 7.960, 17.955],
  ["M9", 12.760, 3.155],
  ["M9", 12.760, 6.855],
  ["M9", 12.760, 10.555],
  ["M9", 12.760, 14.255],
  ["M9", 12.760, 17.955],
  ["M9", 17.560, 3.155],
  ["M9", 17.560, 6.855],
  ["M9", 17.560, 10.555],
  ["M9", 17.560, 14.255],
  ["M9", 17.560, 17.955],
  ["M9", 7.960, 43.155],
  ["M9", 7.960, 46.855],
  ["M9", 7.960, 50.555],
  ["M9", 7.960, 54.255],
  ["M9", 7.960, 57.955],
  ["M9", 12.760, 43.155],
  ["M9", 12.760, 46.855],
  ["M9", 12.760, 50.555],
  ["M9", 12.760, 54.255],
  ["M9", 12.760, 57.955],
  ["M9", 17.560, 43.155],
  ["M9", 17.560, 46.855],
  ["M9", 17.560, 50.555],
  ["M9", 17.560, 54.255],
  ["M9", 17.560, 57.955],
  ["M9", 7.960, 83.155],
  ["M9", 7.960, 86.855],
  ["M9", 7.960, 90.555],
  ["M9", 7.960, 94.255],
  ["M9", 7.960, 97.955],
  ["M9", 12.760, 83.155],
  ["M9", 12.760, 86.855],
  ["M9", 12.760, 90.555],
  ["M9", 12.760, 94.255],
  ["M9", 12.760, 97.955],
  ["M9", 17.560, 83.155],
  ["M9", 17.560, 86.855],
  ["M9", 17.560, 90.555],
  ["M9", 17.560, 94.255],
  ["M9", 17.560, 97.955],
  ["M9", 7.960, 123.155],
  ["M9", 7.960, 126.855],
  ["M9", 7.960, 130.555],
  ["M9", 7.960, 134.255],
  ["M9", 7.960, 137.955],
  ["M9", 12.760, 123.155],
  ["M9", 12.760, 126.855],
  ["M9", 12.760, 130.555],
  ["M9", 12.760, 134.255],
  ["M9", 12.760, 137.955],
  ["M9", 17.560, 123.155],
  ["M9", 17.560, 126.855],
  ["M9", 17.560, 130.555],
  ["M9", 17.560, 134.255],
  ["M9", 17.560, 137.955],
  ["M9", 7.960, 163.155],
  ["M9", 7.960, 166.855],
  ["M9", 7.960, 170.555],
  ["M9", 7.960, 174.255],
  ["M9", 7.960, 177.955],
  ["M9", 12.760, 163.155],
  ["M9", 12.760, 166.855],
  ["M9", 12.760, 170.555],
  ["M9", 12.760, 174.255],
  ["M9", 12.760, 177.955],
  ["M9", 17.560, 163.155],
  ["M9", 17.560, 166.855],
  ["M9", 17.560, 170.555],
  ["M9", 17.560, 174.255],
  ["M9", 17.560, 177.955],
  ["M9", 7.960, 203.155],
  ["M9", 7.960, 206.855],
  ["M9", 7.960, 210.555],
  ["M9", 7.960, 214.255],
  ["M9", 7.960, 217.955],
  ["M9", 12.760, 203.155],
  ["M9", 12.760, 206.855],
  ["M9", 12.760, 210.555],
  ["M9", 12.760, 214.255],
  ["M9", 12.760, 217.955],
  ["M9", 17.560, 203.155],
  ["M9", 17.560, 206.855],
  ["M9", 17.560, 210.555],
  ["M9", 17.560, 214.255],
  ["M9", 17.560, 217.955],
  ["M9", 46.360, 3.155],
  ["M9", 46.360, 6.855],
  ["M9", 46.360, 10.555],
  ["M9", 46.360, 14.255],
  ["M9", 46.360, 17.955],
  ["M9", 51.160, 3.155],
  ["M9", 51.160, 6.855],
  ["M9", 51.160, 10.555],
  ["M9", 51.160, 14.255],
  ["M9", 51.160, 17.955],
  ["M9", 55.960, 3.155],
  ["M9", 55.960, 6.855],
  ["M9", 55.960, 10.555],
  ["M9", 55.960, 14.255],
  ["M9", 55.960, 17.955],
  ["M9", 46.360, 43.155],
  ["M9", 46.360, 46.855],
  ["M9", 46.360, 50.555],
  ["M9", 46.360, 54.255],
  ["M9", 46.360, 57.955],
  ["M9", 51.160, 43.155],
  ["M9", 51.160, 46.855],
  ["M9", 51.160, 50.555],
  ["M9", 51.160, 54.255],
  ["M9", 51.160, 57.955],
  ["M9", 55.960, 43.155],
  ["M9", 55.960, 46.855],
  ["M9", 55.960, 50.555],
  ["M9", 55.960, 54.255],
  ["M9", 55.960, 57.955],
  ["M9", 46.360, 83.155],
  ["M9", 46.360, 86.855],
  ["M9", 46.360, 90.555],
  ["M9", 46.360, 94.255],
  ["M9", 46.360, 97.955],
  ["M9", 51.160, 83.155],
  ["M9", 51.160, 86.855],
  ["M9", 51.160, 90.555],
  ["M9", 51.160, 94.255],
  ["M9", 51.160, 97.955],
  ["M9", 55.960, 83.155],
  ["M9", 55.960, 86.855],
  ["M9", 55.960, 90.555],
  ["M9", 55.960, 94.255],
  ["M9", 55.960, 97.955],
  ["M9", 46.360, 123.155],
  ["M9", 46.360, 126.855],
  ["M9", 46.360, 130.555],
  ["M9", 46.360, 134.255],
  ["M9", 46.360, 137.955],
  ["M9", 51.160, 123.155],
  ["M9", 51.160, 126.855],
  ["M9", 51.160, 130.555],
  ["M9", 51.160, 134.255],
  ["M9", 51.160, 137.955],
  ["M9", 55.960, 123.155],
  ["M9", 55.960, 126.855],
  ["M9", 55.960, 130.555],
  ["M9", 55.960, 134.255],
  ["M9", 55.960, 137.955],
  ["M9", 46.360, 163.155],
  ["M9", 46.360, 166.855],
  ["M9", 46.360, 170.555],
  ["M9", 46.360, 174.255],
  ["M9", 46.360, 177.955],
  ["M9", 51.160, 163.155],
  ["M9", 51.160, 166.855],
  ["M9", 51.160, 170.555],
  ["M9", 51.160, 174.255],
  ["M9", 51.160, 177.955],
  ["M9", 55.960, 163.155],
  ["M9", 55.960, 166.855],
  ["M9", 55.960, 170.555],
  ["M9", 55.960, 174.255],
  ["M9", 55.960, 177.955],
  ["M9", 46.360, 203.155],
  ["M9", 46.360, 206.855],
  ["M9", 46.360, 210.555],
  ["M9", 46.360, 214.255],
  ["M9", 46.360, 217.955],
  ["M9", 51.160, 203.155],
  ["M9", 51.160, 206.855],
  ["M9", 51.160, 210.555],
  ["M9", 51.160, 214.255],
  ["M9", 51.160, 217.955],
  ["M9", 55.960, 203.155],
  ["M9", 55.960, 206.855],
  ["M9", 55.960, 210.555],
  ["M9", 55.960, 214.255],
  ["M9", 55.960, 217.955],
  ["M9", 89.560, 3.155],
  ["M9", 89.560, 6.855],
  ["M9", 89.560, 10.555],
  ["M9", 89.560, 14.255],
  ["M9", 89.560, 17.955],
  ["M9", 94.360, 3.155],
  ["M9", 94.360, 6.855],
  ["M9", 94.360, 10.555],
  ["M9", 94.360, 14.255],
  ["M9", 94.360, 17.955],
  ["M9", 99.160, 3.155],
  ["M9", 99.160, 6.855],
  ["M9", 99.160, 10.555],
  ["M9", 99.160, 14.255],
  ["M9", 99.160, 17.955],
  ["M9", 89.560, 43.155],
  ["M9", 89.560, 46.855],
  ["M9", 89.560, 50.555],
  ["M9", 89.560, 54.255],
  ["M9", 89.560, 57.955],
  ["M9", 94.360, 43.155],
  ["M9", 94.360, 46.855],
  ["M9", 94.360, 50.555],
  ["M9", 94.360, 54.255],
  ["M9", 94.360, 57.955],
  ["M9", 99.160, 43.155],
  ["M9", 99.160, 46.855],
  ["M9", 99.160, 50.555],
  ["M9", 99.160, 54.255],
  ["M9", 99.160, 57.955],
  ["M9", 89.560, 83.155],
  ["M9", 89.560, 86.855],
  ["M9", 89.560, 90.555],
  ["M9", 89.560, 94.255],
  ["M9", 89.560, 97.955],
  ["M9", 94.360, 83.155],
  ["M9", 94.360, 86.855],
  ["M9", 94.360, 90.555],
  ["M9", 94.360, 94.255],
  ["M9", 94.360, 97.955],
  ["M9", 99.160, 83.155],
  ["M9", 99.160, 86.855],
  ["M9", 99.160, 90.555],
  ["M9", 99.160, 94.255],
  ["M9", 99.160, 97.955],
  ["M9", 89.560, 123.155],
  ["M9", 89.560, 126.855],
  ["M9", 89.560, 130.555],
  ["M9", 89.560, 134.255],
  ["M9", 89.560, 137.955],
  ["M9", 94.360, 123.155],
  ["M9", 94.360, 126.855],
  ["M9", 94.360, 130.555],
  ["M9", 94.360, 134.255],
  ["M9", 94.360, 137.955],
  ["M9", 99.160, 123.155],
  ["M9", 99.160, 126.855],
  ["M9", 99.160, 130.555],
  ["M9", 99.160, 134.255],
  ["M9", 99.160, 137.955],
  ["M9", 89.560, 163.155],
  ["M9", 89.560, 166.855],
  ["M9", 89.560, 170.555],
  ["M9", 89.560, 174.255],
  ["M9", 89.560, 177.955],
  ["M9", 94.360, 163.155],
  ["M9", 94.360, 166.855],
  ["M9", 94.360, 170.555],
  ["M9", 94.360, 174.255],
  ["M9", 94.360, 177.955],
  ["M9", 99.160, 163.155],
  ["M9", 99.160, 166.855],
  ["M9", 99.160, 170.555],
  ["M9", 99.160, 174.255],
  ["M9", 99.160, 177.955],
  ["M9", 89.560, 203.155],
  ["M9", 89.560, 206.855],
  ["M9", 89.560, 210.555],
  ["M9", 89.560, 214.255],
  ["M9", 89.560, 217.955],
  ["M9", 94.360, 203.155],
  ["M9", 94.360, 206.855],
  ["M9", 94.360, 210.555],
  ["M9", 94.360, 214.255],
  ["M9", 94.360, 217.955],
  ["M9", 99.160, 203.155],
  ["M9", 99.160, 206.855],
  ["M9", 99.160, 210.555],
  ["M9", 99.160, 214.255],
  ["M9", 99.160, 217.955],
  ["M9", 127.960, 3.155],
  ["M9", 127.960, 6.855],
  ["M9", 127.960, 10.555],
  ["M9", 127.960, 14.255],
  ["M9", 127.960, 17.955],
  ["M9", 132.760, 3.155],
  ["M9", 132.760, 6.855],
  ["M9", 132.760, 10.555],
  ["M9", 132.760, 14.255],
  ["M9", 132.760, 17.955],
  ["M9", 137.560, 3.155],
  ["M9", 137.560, 6.855],
  ["M9", 137.560, 10.555],
  ["M9", 137.560, 14.255],
  ["M9", 137.560, 17.955],
  ["M9", 127.960, 43.155],
  ["M9", 127.960, 46.855],
  ["M9", 127.960, 50.555],
  ["M9", 127.960, 54.255],
  ["M9", 127.960, 57.955],
  ["M9", 132.760, 43.155],
  ["M9", 132.760, 46.855],
  ["M9", 132.760, 50.555],
  ["M9", 132.760, 54.255],
  ["M9", 132.760, 57.955],
  ["M9", 137.560, 43.155],
  ["M9", 137.560, 46.855],
  ["M9", 137.560, 50.555],
  ["M9", 137.560, 54.255],
  ["M9", 137.560, 57.955],
  ["M9", 127.960, 83.155],
  ["M9", 127.960, 86.855],
  ["M9", 127.960, 90.555],
  ["M9", 127.960, 94.255],
  ["M9", 127.960, 97.955],
  ["M9", 132.760, 83.155],
  ["M9", 132.760, 86.855],
  ["M9", 132.760, 90.555],
  ["M9", 132.760, 94.255],
  ["M9", 132.760, 97.955],
  ["M9", 137.560, 83.155],
  ["M9", 137.560, 86.855],
  ["M9", 137.560, 90.555],
  ["M9", 137.560, 94.255],
  ["M9", 137.560, 97.955],
  ["M9", 127.960, 123.155],
  ["M9", 127.960, 126.855],
  ["M9", 127.960, 130.555],
  ["M9", 127.960, 134.255],
  ["M9", 127.960, 137.955],
  ["M9", 132.760, 123.155],
  ["M9", 132.760, 126.855],
  ["M9", 132.760, 130.555],
  ["M9", 132.760, 134.255],
  ["M9", 132.760, 137.955],
  ["M9", 137.560, 123.155],
  ["M9", 137.560, 126.855],
  ["M9", 137.560, 130.555],
  ["M9", 137.560, 134.255],
  ["M9", 137.560, 137.955],
  ["M9", 127.960, 163.155],
  ["M9", 127.960, 166.855],
  ["M9", 127.960, 170.555],
  ["M9", 127.960, 174.255],
  ["M9", 127.960, 177.955],
  ["M9", 132.760, 163.155],
  ["M9", 132.760, 166.855],
  ["M9", 132.760, 170.555],
  ["M9", 132.760, 174.255],
  ["M9", 132.760, 177.955],
  ["M9", 137.560, 163.155],
  ["M9", 137.560, 166.855],
  ["M9", 137.560, 170.555],
  ["M9", 137.560, 174.255],
  ["M9", 137.560, 177.955],
  ["M9", 127.960, 203.155],
  ["M9", 127.960, 206.855],
  ["M9", 127.960, 210.555],
  ["M9", 127.960, 214.255],
  ["M9", 127.960, 217.955],
  ["M9", 132.760, 203.155],
  ["M9", 132.760, 206.855],
  ["M9", 132.760, 210.555],
  ["M9", 132.760, 214.255],
  ["M9", 132.760, 217.955],
  ["M9", 137.560, 203.155],
  ["M9", 137.560, 206.855],
  ["M9", 137.560, 210.555],
  ["M9", 137.560, 214.255],
  ["M9", 137.560, 217.955],
  ["M9", 166.360, 3.155],
  ["M9", 166.360, 6.855],
  ["M9", 166.360, 10.555],
  ["M9", 166.360, 14.255],
  ["M9", 166.360, 17.955],
  ["M9", 171.160, 3.155],
  ["M9", 171.160, 6.855],
  ["M9", 171.160, 10.555],
  ["M9", 171.160, 14.255],
  ["M9", 171.160, 17.955],
  ["M9", 175.960, 3.155],
  ["M9", 175.960, 6.855],
  ["M9", 175.960, 10.555],
  ["M9", 175.960, 14.255],
  ["M9", 175.960, 17.955],
  ["M9", 166.360, 43.155],
  ["M9", 166.360, 46.855],
  ["M9", 166.360, 50.555],
  ["M9", 166.360, 54.255],
  ["M9", 166.360, 57.955],
  ["M9", 171.160, 43.155],
  ["M9", 171.160, 46.855],
  ["M9", 171.160, 50.555],
  ["M9", 171.160, 54.255],
  ["M9", 171.160, 57.955],
  ["M9", 175.960, 43.155],
  ["M9", 175.960, 46.855],
  ["M9", 175.960, 50.555],
  ["M9", 175.960, 54.255],
  ["M9", 175.960, 57.955],
  ["M9", 166.360, 83.155],
  ["M9", 166.360, 86.855],
  ["M9", 166.360, 90.555],
  ["M9", 166.360, 94.255],
  ["M9", 166.360, 97.955],
  ["M9", 171.160, 83.155],
  ["M9", 171.160, 86.855],
  ["M9", 171.160, 90.555],
  ["M9", 171.160, 94.255],
  ["M9", 171.160, 97.955],
  ["M9", 175.960, 83.155],
  ["M9", 175.960, 86.855],
  ["M9", 175.960, 90.555],
  ["M9", 175.960, 94.255],
  ["M9", 175.960, 97.955],
  ["M9", 166.360, 123.155],
  ["M9", 166.360, 126.855],
  ["M9", 166.360, 130.555],
  ["M9", 166.360, 134.255],
  ["M9", 166.360, 137.955],
  ["M9", 171.160, 123.155],
  ["M9", 171.160, 126.855],
  ["M9", 171.160, 130.555],
  ["M9", 171.160, 134.255],
  ["M9", 171.160, 137.955],
  ["M9", 175.960, 123.155],
  ["M9", 175.960, 126.855],
  ["M9", 175.960, 130.555],
  ["M9", 175.960, 134.255],
  ["M9", 175.960, 137.955],
  ["M9", 166.360, 163.155],
  ["M9", 166.360, 166.855],
  ["M9", 166.360, 170.555],
  ["M9", 166.360, 174.255],
  ["M9", 166.360, 177.955],
  ["M9", 171.160, 163.155],
  ["M9", 171.160, 166.855],
  ["M9", 171.160, 170.555],
  ["M9", 171.160, 174.255],
  ["M9", 171.160, 177.955],
  ["M9", 175.960, 163.155],
  ["M9", 175.960, 166.855],
  ["M9", 175.960, 170.555],
  ["M9", 175.960, 174.255],
  ["M9", 175.960, 177.955],
  ["M9", 166.360, 203.155],
  ["M9", 166.360, 206.855],
  ["M9", 166.360, 210.555],
  ["M9", 166.360, 214.255],
  ["M9", 166.360, 217.955],
  ["M9", 171.160, 203.155],
  ["M9", 171.160, 206.855],
  ["M9", 171.160, 210.555],
  ["M9", 171.160, 214.255],
  ["M9", 171.160, 217.955],
  ["M9", 175.960, 203.155],
  ["M9", 175.960, 206.855],
  ["M9", 175.960, 210.555],
  ["M9", 175.960, 214.255],
  ["M9", 175.960, 217.955],
  ["M9", 209.560, 3.155],
  ["M9", 209.560, 6.855],
  ["M9", 209.560, 10.555],
  ["M9", 209.560, 14.255],
  ["M9", 209.560, 17.955],
  ["M9", 214.360, 3.155],
  ["M9", 214.360, 6.855],
  ["M9", 214.360, 10.555],
  ["M9", 214.360, 14.255],
  ["M9", 214.360, 17.955],
  ["M9", 219.160, 3.155],
  ["M9", 219.160, 6.855],
  ["M9", 219.160, 10.555],
  ["M9", 219.160, 14.255],
  ["M9", 219.160, 17.955],
  ["M9", 209.560, 43.155],
  ["M9", 209.560, 46.855],
  ["M9", 209.560, 50.555],
  ["M9", 209.560, 54.255],
  ["M9", 209.560, 57.955],
  ["M9", 214.360, 43.155],
  ["M9", 214.360, 46.855],
  ["M9", 214.360, 50.555],
  ["M9", 214.360, 54.255],
  ["M9", 214.360, 57.955],
  ["M9", 219.160, 43.155],
  ["M9", 219.160, 46.855],
  ["M9", 219.160, 50.555],
  ["M9", 219.160, 54.255],
  ["M9", 219.160, 57.955],
  ["M9", 209.560, 83.155],
  ["M9", 209.560, 86.855],
  ["M9", 209.560, 90.555],
  ["M9", 209.560, 94.255],
  ["M9", 209.560, 97.955],
  ["M9", 214.360, 83.155],
  ["M9", 214.360, 86.855],
  ["M9", 214.360, 90.555],
  ["M9", 214.360, 94.255],
  ["M9", 214.360, 97.955],
  ["M9", 219.160, 83.155],
  ["M9", 219.160, 86.855],
  ["M9", 219.160, 90.555],
  ["M9", 219.160, 94.255],
  ["M9", 219.160, 97.955],
  ["M9", 209.560, 123.155],
  ["M9", 209.560, 126.855],
  ["M9", 209.560, 130.555],
  ["M9", 209.560, 134.255],
  ["M9", 209.560, 137.955],
  ["M9", 214.360, 123.155],
  ["M9", 214.360, 126.855],
  ["M9", 214.360, 130.555],
  ["M9", 214.360, 134.255],
  ["M9", 214.360, 137.955],
  ["M9", 219.160, 123.155],
  ["M9", 219.160, 126.855],
  ["M9", 219.160, 130.555],
  ["M9", 219.160, 134.255],
  ["M9", 219.160, 137.955],
  ["M9", 209.560, 163.155],
  ["M9", 209.560, 166.855],
  ["M9", 209.560, 170.555],
  ["M9", 209.560, 174.255],
  ["M9", 209.560, 177.955],
  ["M9", 214.360, 163.155],
  ["M9", 214.360, 166.855],
  ["M9", 214.360, 170.555],
  ["M9", 214.360, 174.255],
  ["M9", 214.360, 177.955],
  ["M9", 219.160, 163.155],
  ["M9", 219.160, 166.855],
  ["M9", 219.160, 170.555],
  ["M9", 219.160, 174.255],
  ["M9", 219.160, 177.955],
  ["M9", 209.560, 203.155],
  ["M9", 209.560, 206.855],
  ["M9", 209.560, 210.555],
  ["M9", 209.560, 214.255],
  ["M9", 209.560, 217.955],
  ["M9", 214.360, 203.155],
  ["M9", 214.360, 206.855],
  ["M9", 214.360, 210.555],
  ["M9", 214.360, 214.255],
  ["M9", 214.360, 217.955],
  ["M9", 219.160, 203.155],
  ["M9", 219.160, 206.855],
  ["M9", 219.160, 210.555],
  ["M9", 219.160, 214.255],
  ["M9", 219.160, 217.955],
  ["M9", 247.960, 3.155],
  ["M9", 247.960, 6.855],
  ["M9", 247.960, 10.555],
  ["M9", 247.960, 14.255],
  ["M9", 247.960, 17.955],
  ["M9", 252.760, 3.155],
  ["M9", 252.760, 6.855],
  ["M9", 252.760, 10.555],
  ["M9", 252.760, 14.255],
  ["M9", 252.760, 17.955],
  ["M9", 257.560, 3.155],
  ["M9", 257.560, 6.855],
  ["M9", 257.560, 10.555],
  ["M9", 257.560, 14.255],
  ["M9", 257.560, 17.955],
  ["M9", 247.960, 43.155],
  ["M9", 247.960, 46.855],
  ["M9", 247.960, 50.555],
  ["M9", 247.960, 54.255],
  ["M9", 247.960, 57.955],
  ["M9", 252.760, 43.155],
  ["M9", 252.760, 46.855],
  ["M9", 252.760, 50.555],
  ["M9", 252.760, 54.255],
  ["M9", 252.760, 57.955],
  ["M9", 257.560, 43.155],
  ["M9", 257.560, 46.855],
  ["M9", 257.560, 50.555],
  ["M9", 257.560, 54.255],
  ["M9", 257.560, 57.955],
  ["M9", 247.960, 83.155],
  ["M9", 247.960, 86.855],
  ["M9", 247.960, 90.555],
  ["M9", 247.960, 94.255],
  ["M9", 247.960, 97.955],
  ["M9", 252.760, 83.155],
  ["M9", 252.760, 86.855],
  ["M9", 252.760, 90.555],
  ["M9", 252.760, 94.255],
  ["M9", 252.760, 97.955],
  ["M9", 257.560, 83.155],
  ["M9", 257.560, 86.855],
  ["M9", 257.560, 90.555],
  ["M9", 257.560, 94.255],
  ["M9", 257.560, 97.955],
  ["M9", 247.960, 123.155],
  ["M9", 247.960, 126.855],
  ["M9", 247.960, 130.555],
  ["M9", 247.960, 134.255],
  ["M9", 247.960, 137.955],
  ["M9", 252.760, 123.155],
  ["M9", 252.760, 126.855],
  ["M9", 252.760, 130.555],
  ["M9", 252.760, 134.255],
  ["M9", 252.760, 137.955],
  ["M9", 257.560, 123.155],
  ["M9", 257.560, 126.855],
  ["M9", 257.560, 130.555],
  ["M9", 257.560, 134.255],
  ["M9", 257.560, 137.955],
  ["M9", 247.960, 163.155],
  ["M9", 247.960, 166.855],
  ["M9", 247.960, 170.555],
  ["M9", 247.960, 174.255],
  ["M9", 247.960, 177.955],
  ["M9", 252.760, 163.155],
  ["M9", 252.760, 166.855],
  ["M9", 252.760, 170.555],
  ["M9", 252.760, 174.255],
  ["M9", 252.760, 177.955],
  ["M9", 257.560, 163.155],
  ["M9", 257.560, 166.855],
  ["M9", 257.560, 170.555],
  ["M9", 257.560, 174.255],
  ["M9", 257.560, 177.955],
  ["M9", 247.960, 203.155],
  ["M9", 247.960, 206.855],
  ["M9", 247.960, 210.555],
  ["M9", 247.960, 214.255],
  ["M9", 247.960, 217.955],
  ["M9", 252.760, 203.155],
  ["M9", 252.760, 206.855],
  ["M9", 252.760, 210.555],
  ["M9", 252.760, 214.255],
  ["M9", 252.760, 217.955],
  ["M9", 257.560, 203.155],
  ["M9", 257.560, 206.855],
  ["M9", 257.560, 210.555],
  ["M9", 257.560, 214.255],
  ["M9", 257.560, 217.955],
  ["M9", 286.360, 3.155],
  ["M9", 286.360, 6.855],
  ["M9", 286.360, 10.555],
  ["M9", 286.360, 14.255],
  ["M9", 286.360, 17.955],
  ["M9", 291.160, 3.155],
  ["M9", 291.160, 6.855],
  ["M9", 291.160, 10.555],
  ["M9", 291.160, 14.255],
  ["M9", 291.160, 17.955],
  ["M9", 295.960, 3.155],
  ["M9", 295.960, 6.855],
  ["M9", 295.960, 10.555],
  ["M9", 295.960, 14.255],
  ["M9", 295.960, 17.955],
  ["M9", 286.360, 43.155],
  ["M9", 286.360, 46.855],
  ["M9", 286.360, 50.555],
  ["M9", 286.360, 54.255],
  ["M9", 286.360, 57.955],
  ["M9", 291.160, 43.155],
  ["M9", 291.160, 46.855],
  ["M9", 291.160, 50.555],
  ["M9", 291.160, 54.255],
  ["M9", 291.160, 57.955],
  ["M9", 295.960, 43.155],
  ["M9", 295.960, 46.855],
  ["M9", 295.960, 50.555],
  ["M9", 295.960, 54.255],
  ["M9", 295.960, 57.955],
  ["M9", 286.360, 83.155],
  ["M9", 286.360, 86.855],
  ["M9", 286.360, 90.555],
  ["M9", 286.360, 94.255],
  ["M9", 286.360, 97.955],
  ["M9", 291.160, 83.155],
  ["M9", 291.160, 86.855],
  ["M9", 291.160, 90.555],
  ["M9", 291.160, 94.255],
  ["M9", 291.160, 97.955],
  ["M9", 295.960, 83.155],
  ["M9", 295.960, 86.855],
  ["M9", 295.960, 90.555],
  ["M9", 295.960, 94.255],
  ["M9", 295.960, 97.955],
  ["M9", 286.360, 123.155],
  ["M9", 286.360, 126.855],
  ["M9", 286.360, 130.555],
  ["M9", 286.360, 134.255],
  ["M9", 286.360, 137.955],
  ["M9", 291.160, 123.155],
  ["M9", 291.160, 126.855],
  ["M9", 291.160, 130.555],
  ["M9", 291.160, 134.255],
  ["M9", 291.160, 137.955],
  ["M9", 295.960, 123.155],
  ["M9", 295.960, 126.855],
  ["M9", 295.960, 130.555],
  ["M9", 295.960, 134.255],
  ["M9", 295.960, 137.955],
  ["M9", 286.360, 163.155],
  ["M9", 286.360, 166.855],
  ["M9", 286.360, 170.555],
  ["M9", 286.360, 174.255],
  ["M9", 286.360, 177.955],
  ["M9", 291.160, 163.155],
  ["M9", 291.160, 166.855],
  ["M9", 291.160, 170.555],
  ["M9", 291.160, 174.255],
  ["M9", 291.160, 177.955],
  ["M9", 295.960, 163.155],
  ["M9", 295.960, 166.855],
  ["M9", 295.960, 170.555],
  ["M9", 295.960, 174.255],
  ["M9", 295.960, 177.955],
  ["M9", 286.360, 203.155],
  ["M9", 286.360, 206.855],
  ["M9", 286.360, 210.555],
  ["M9", 286.360, 214.255],
  ["M9", 286.360, 217.955],
  ["M9", 291.160, 203.155],
  ["M9", 291.160, 206.855],
  ["M9", 291.160, 210.555],
  ["M9", 291.160, 214.255],
  ["M9", 291.160, 217.955],
  ["M9", 295.960, 203.155],
  ["M9", 295.960, 206.855],
  ["M9", 295.960, 210.555],
  ["M9", 295.960, 214.255],
  ["M9", 295.960, 217.955],
  ["M9", 329.560, 3.155],
  ["M9", 329.560, 6.855],
  ["M9", 329.560, 10.555],
  ["M9", 329.560, 14.255],
  ["M9", 329.560, 17.955],
  ["M9", 334.360, 3.155],
  ["M9", 334.360, 6.855],
  ["M9", 334.360, 10.555],
  ["M9", 334.360, 14.255],
  ["M9", 334.360, 17.955],
  ["M9", 339.160, 3.155],
  ["M9", 339.160, 6.855],
  ["M9", 339.160, 10.555],
  ["M9", 339.160, 14.255],
  ["M9", 339.160, 17.955],
  ["M9", 329.560, 43.155],
  ["M9", 329.560, 46.855],
  ["M9", 329.560, 50.555],
  ["M9", 329.560, 54.255],
  ["M9", 329.560, 57.955],
  ["M9", 334.360, 43.155],
  ["M9", 334.360, 46.855],
  ["M9", 334.360, 50.555],
  ["M9", 334.360, 54.255],
  ["M9", 334.360, 57.955],
  ["M9", 339.160, 43.155],
  ["M9", 339.160, 46.855],
  ["M9", 339.160, 50.555],
  ["M9", 339.160, 54.255],
  ["M9", 339.160, 57.955],
  ["M9", 329.560, 83.155],
  ["M9", 329.560, 86.855],
  ["M9", 329.560, 90.555],
  ["M9", 329.560, 94.255],
  ["M9", 329.560, 97.955],
  ["M9", 334.360, 83.155],
  ["M9", 334.360, 86.855],
  ["M9", 334.360, 90.555],
  ["M9", 334.360, 94.255],
  ["M9", 334.360, 97.955],
  ["M9", 339.160, 83.155],
  ["M9", 339.160, 86.855],
  ["M9", 339.160, 90.555],
  ["M9", 339.160, 94.255],
  ["M9", 339.160, 97.955],
  ["M9", 329.560, 123.155],
  ["M9", 329.560, 126.855],
  ["M9", 329.560, 130.555],
  ["M9", 329.560, 134.255],
  ["M9", 329.560, 137.955],
  ["M9", 334.360, 123.155],
  ["M9", 334.360, 126.855],
  ["M9", 334.360, 130.555],
  ["M9", 334.360, 134.255],
  ["M9", 334.360, 137.955],
  ["M9", 339.160, 123.155],
  ["M9", 339.160, 126.855],
  ["M9", 339.160, 130.555],
  ["M9", 339.160, 134.255],
  ["M9", 339.160, 137.955],
  ["M9", 329.560, 163.155],
  ["M9", 329.560, 166.855],
  ["M9", 329.560, 170.555],
  ["M9", 329.560, 174.255],
  ["M9", 329.560, 177.955],
  ["M9", 334.360, 163.155],
  ["M9", 334.360, 166.855],
  ["M9", 334.360, 170.555],
  ["M9", 334.360, 174.255],
  ["M9", 334.360, 177.955],
  ["M9", 339.160, 163.155],
  ["M9", 339.160, 166.855],
  ["M9", 339.160, 170.555],
  ["M9", 339.160, 174.255],
  ["M9", 339.160, 177.955],
  ["M9", 329.560, 203.155],
  ["M9", 329.560, 206.855],
  ["M9", 329.560, 210.555],
  ["M9", 329.560, 214.255],
  ["M9", 329.560, 217.955],
  ["M9", 334.360, 203.155],
  ["M9", 334.360, 206.855],
  ["M9", 334.360, 210.555],
  ["M9", 334.360, 214.255],
  ["M9", 334.360, 217.955],
  ["M9", 339.160, 203.155],
  ["M9", 339.160, 206.855],
  ["M9", 339.160, 210.555],
  ["M9", 339.160, 214.255],
  ["M9", 339.160, 217.955],
  ["M9", 367.960, 3.155],
  ["M9", 367.960, 6.855],
  ["M9", 367.960, 10.555],
  ["M9", 367.960, 14.255],
  ["M9", 367.960, 17.955],
  ["M9", 372.760, 3.155],
  ["M9", 372.760, 6.855],
  ["M9", 372.760, 10.555],
  ["M9", 372.760, 14.255],
  ["M9", 372.760, 17.955],
  ["M9", 377.560, 3.155],
  ["M9", 377.560, 6.855],
  ["M9", 377.560, 10.555],
  ["M9", 377.560, 14.255],
  ["M9", 377.560, 17.955],
  ["M9", 367.960, 43.155],
  ["M9", 367.960, 46.855],
  ["M9", 367.960, 50.555],
  ["M9", 367.960, 54.255],
  ["M9", 367.960, 57.955],
  ["M9", 372.760, 43.155],
  ["M9", 372.760, 46.855],
  ["M9", 372.760, 50.555],
  ["M9", 372.760, 54.255],
  ["M9", 372.760, 57.955],
  ["M9", 377.560, 43.155],
  ["M9", 377.560, 46.855],
  ["M9", 377.560, 50.555],
  ["M9", 377.560, 54.255],
  ["M9", 377.560, 57.955],
  ["M9", 367.960, 83.155],
  ["M9", 367.960, 86.855],
  ["M9", 367.960, 90.555],
  ["M9", 367.960, 94.255],
  ["M9", 367.960, 97.955],
  ["M9", 372.760, 83.155],
  ["M9", 372.760, 86.855],
  ["M9", 372.760, 90.555],
  ["M9", 372.760, 94.255],
  ["M9", 372.760, 97.955],
  ["M9", 377.560, 83.155],
  ["M9", 377.560, 86.855],
  ["M9", 377.560, 90.555],
  ["M9", 377.560, 94.255],
  ["M9", 377.560, 97.955],
  ["M9", 367.960, 123.155],
  ["M9", 367.960, 126.855],
  ["M9", 367.960, 130.555],
  ["M9", 367.960, 134.255],
  ["M9", 367.960, 137.955],
  ["M9", 372.760, 123.155],
  ["M9", 372.760, 126.855],
  ["M9", 372.760, 130.555],
  ["M9", 372.760, 134.255],
  ["M9", 372.760, 137.955],
  ["M9", 377.560, 123.155],
  ["M9", 377.560, 126.855],
  ["M9", 377.560, 130.555],
  ["M9", 377.560, 134.255],
  ["M9", 377.560, 137.955],
  ["M9", 367.960, 163.155],
  ["M9", 367.960, 166.855],
  ["M9", 367.960, 170.555],
  ["M9", 367.960, 174.255],
  ["M9", 367.960, 177.955],
  ["M9", 372.760, 163.155],
  ["M9", 372.760, 166.855],
  ["M9", 372.760, 170.555],
  ["M9", 372.760, 174.255],
  ["M9", 372.760, 177.955],
  ["M9", 377.560, 163.155],
  ["M9", 377.560, 166.855],
  ["M9", 377.560, 170.555],
  ["M9", 377.560, 174.255],
  ["M9", 377.560, 177.955],
  ["M9", 367.960, 203.155],
  ["M9", 367.960, 206.855],
  ["M9", 367.960, 210.555],
  ["M9", 367.960, 214.255],
  ["M9", 367.960, 217.955],
  ["M9", 372.760, 203.155],
  ["M9", 372.760, 206.855],
  ["M9", 372.760, 210.555],
  ["M9", 372.760, 214.255],
  ["M9", 372.760, 217.955],
  ["M9", 377.560, 203.155],
  ["M9", 377.560, 206.855],
  ["M9", 377.560, 210.555],
  ["M9", 377.560, 214.255],
  ["M9", 377.560, 217.955],
]
# VSS: 54 pads, 810 points
VSS = [
  ["M9", 29.560, 23.155],
  ["M9", 29.560, 26.855],
  ["M9", 29.560, 30.555],
  ["M9", 29.560, 34.255],
  ["M9", 29.560, 37.955],
  ["M9", 34.360, 23.155],
  ["M9", 34.360, 26.855],
  ["M9", 34.360, 30.555],
  ["M9", 34.360, 34.255],
  ["M9", 34.360, 37.955],
  ["M9", 39.160, 23.155],
  ["M9", 39.160, 26.855],
  ["M9", 39.160, 30.555],
  ["M9", 39.160, 34.255],
  ["M9", 39.160, 37.955],
  ["M9", 29.560, 63.155],
  ["M9", 29.560, 66.855],
  ["M9", 29.560, 70.555],
  ["M9", 29.560, 74.255],
  ["M9", 29.560, 77.955],
  ["M9", 34.360, 63.155],
  ["M9", 34.360, 66.855],
  ["M9", 34.360, 70.555],
  ["M9", 34.360, 74.255],
  ["M9", 34.360, 77.955],
  ["M9", 39.160, 63.155],
  ["M9", 39.160, 66.855],
  ["M9", 39.160, 70.555],
  ["M9", 39.160, 74.255],
  ["M9", 39.160, 77.955],
  ["M9", 29.560, 103.155],
  ["M9", 29.560, 106.855],
  ["M9", 29.560, 110.555],
  ["M9", 29.560, 114.255],
  ["M9", 29.560, 117.955],
  ["M9", 34.360, 103.155],
  ["M9", 34.360, 106.855],
  ["M9", 34.360, 110.555],
  ["M9", 34.360, 114.255],
  ["M9", 34.360, 117.955],
  ["M9", 39.160, 103.155],
  ["M9", 39.160, 106.855],
  ["M9", 39.160, 110.555],
  ["M9", 39.160, 114.255],
  ["M9", 39.160, 117.955],
  ["M9", 29.560, 143.155],
  ["M9", 29.560, 146.855],
  ["M9", 29.560, 150.555],
  ["M9", 29.560, 154.255],
  ["M9", 29.560, 157.955],
  ["M9", 34.360, 143.155],
  ["M9", 34.360, 146.855],
  ["M9", 34.360, 150.555],
  ["M9", 34.360, 154.255],
  ["M9", 34.360, 157.955],
  ["M9", 39.160, 143.155],
  ["M9", 39.160, 146.855],
  ["M9", 39.160, 150.555],
  ["M9", 39.160, 154.255],
  ["M9", 39.160, 157.955],
  ["M9", 29.560, 183.155],
  ["M9", 29.560, 186.855],
  ["M9", 29.560, 190.555],
  ["M9", 29.560, 194.255],
  ["M9", 29.560, 197.955],
  ["M9", 34.360, 183.155],
  ["M9", 34.360, 186.855],
  ["M9", 34.360, 190.555],
  ["M9", 34.360, 194.255],
  ["M9", 34.360, 197.955],
  ["M9", 39.160, 183.155],
  ["M9", 39.160, 186.855],
  ["M9", 39.160, 190.555],
  ["M9", 39.160, 194.255],
  ["M9", 39.160, 197.955],
  ["M9", 29.560, 223.155],
  ["M9", 29.560, 226.855],
  ["M9", 29.560, 230.555],
  ["M9", 29.560, 234.255],
  ["M9", 29.560, 237.955],
  ["M9", 34.360, 223.155],
  ["M9", 34.360, 226.855],
  ["M9", 34.360, 230.555],
  ["M9", 34.360, 234.255],
  ["M9", 34.360, 237.955],
  ["M9", 39.160, 223.155],
  ["M9", 39.160, 226.855],
  ["M9", 39.160, 230.555],
  ["M9", 39.160, 234.255],
  ["M9", 39.160, 237.955],
  ["M9", 67.960, 23.155],
  ["M9", 67.960, 26.855],
  ["M9", 67.960, 30.555],
  ["M9", 67.960, 34.255],
  ["M9", 67.960, 37.955],
  ["M9", 72.760, 23.155],
  ["M9", 72.760, 26.855],
  ["M9", 72.760, 30.555],
  ["M9", 72.760, 34.255],
  ["M9", 72.760, 37.955],
  ["M9", 77.560, 23.155],
  ["M9", 77.560, 26.855],
  ["M9", 77.560, 30.555],
  ["M9", 77.560, 34.255],
  ["M9", 77.560, 37.955],
  ["M9", 67.960, 63.155],
  ["M9", 67.960, 66.855],
  ["M9", 67.960, 70.555],
  ["M9", 67.960, 74.255],
  ["M9", 67.960, 77.955],
  ["M9", 72.760, 63.155],
  ["M9", 72.760, 66.855],
  ["M9", 72.760, 70.555],
  ["M9", 72.760, 74.255],
  ["M9", 72.760, 77.955],
  ["M9", 77.560, 63.155],
  ["M9", 77.560, 66.855],
  ["M9", 77.560, 70.555],
  ["M9", 77.560, 74.255],
  ["M9", 77.560, 77.955],
  ["M9", 67.960, 103.155],
  ["M9", 67.960, 106.855],
  ["M9", 67.960, 110.555],
  ["M9", 67.960, 114.255],
  ["M9", 67.960, 117.955],
  ["M9", 72.760, 103.155],
  ["M9", 72.760, 106.855],
  ["M9", 72.760, 110.555],
  ["M9", 72.760, 114.255],
  ["M9", 72.760, 117.955],
  ["M9", 77.560, 103.155],
  ["M9", 77.560, 106.855],
  ["M9", 77.560, 110.555],
  ["M9", 77.560, 114.255],
  ["M9", 77.560, 117.955],
  ["M9", 67.960, 143.155],
  ["M9", 67.960, 146.855],
  ["M9", 67.960, 150.555],
  ["M9", 67.960, 154.255],
  ["M9", 67.960, 157.955],
  ["M9", 72.760, 143.155],
  ["M9", 72.760, 146.855],
  ["M9", 72.760, 150.555],
  ["M9", 72.760, 154.255],
  ["M9", 72.760, 157.955],
  ["M9", 77.560, 143.155],
  ["M9", 77.560, 146.855],
  ["M9", 77.560, 150.555],
  ["M9", 77.560, 154.255],
  ["M9", 77.560, 157.955],
  ["M9", 67.960, 183.155],
  ["M9", 67.960, 186.855],
  ["M9", 67.960, 190.555],
  ["M9", 67.960, 194.255],
  ["M9", 67.960, 197.955],
  ["M9", 72.760, 183.155],
  ["M9", 72.760, 186.855],
  ["M9", 72.760, 190.555],
  ["M9", 72.760, 194.255],
  ["M9", 72.760, 197.955],
  ["M9", 77.560, 183.155],
  ["M9", 77.560, 186.855],
  ["M9", 77.560, 190.555],
  ["M9", 77.560, 194.255],
  ["M9", 77.560, 197.955],
  ["M9", 67.960, 223.155],
  ["M9", 67.960, 226.855],
  ["M9", 67.960, 230.555],
  ["M9", 67.960, 234.255],
  ["M9", 67.960, 237.955],
  ["M9", 72.760, 223.155],
  ["M9", 72.760, 226.855],
  ["M9", 72.760, 230.555],
  ["M9", 72.760, 234.255],
  ["M9", 72.760, 237.955],
  ["M9", 77.560, 223.155],
  ["M9", 77.560, 226.855],
  ["M9", 77.560, 230.555],
  ["M9", 77.560, 234.255],
  ["M9", 77.560, 237.955],
  ["M9", 106.360, 23.155],
  ["M9", 106.360, 26.855],
  ["M9", 106.360, 30.555],
  ["M9", 106.360, 34.255],
  ["M9", 106.360, 37.955],
  ["M9", 111.160, 23.155],
  ["M9", 111.160, 26.855],
  ["M9", 111.160, 30.555],
  ["M9", 111.160, 34.255],
  ["M9", 111.160, 37.955],
  ["M9", 115.960, 23.155],
  ["M9", 115.960, 26.855],
  ["M9", 115.960, 30.555],
  ["M9", 115.960, 34.255],
  ["M9", 115.960, 37.955],
  ["M9", 106.360, 63.155],
  ["M9", 106.360, 66.855],
  ["M9", 106.360, 70.555],
  ["M9", 106.360, 74.255],
  ["M9", 106.360, 77.955],
  ["M9", 111.160, 63.155],
  ["M9", 111.160, 66.855],
  ["M9", 111.160, 70.555],
  ["M9", 111.160, 74.255],
  ["M9", 111.160, 77.955],
  ["M9", 115.960, 63.155],
  ["M9", 115.960, 66.855],
  ["M9", 115.960, 70.555],
  ["M9", 115.960, 74.255],
  ["M9", 115.960, 77.955],
  ["M9", 106.360, 103.155],
  ["M9", 106.360, 106.855],
  ["M9", 106.360, 110.555],
  ["M9", 106.360, 114.255],
  ["M9", 106.360, 117.955],
  ["M9", 111.160, 103.155],
  ["M9", 111.160, 106.855],
  ["M9", 111.160, 110.555],
  ["M9", 111.160, 114.255],
  ["M9", 111.160, 117.955],
  ["M9", 115.960, 103.155],
  ["M9", 115.960, 106.855],
  ["M9", 115.960, 110.555],
  ["M9", 115.960, 114.255],
  ["M9", 115.960, 117.955],
  ["M9", 106.360, 143.155],
  ["M9", 106.360, 146.855],
  ["M9", 106.360, 150.555],
  ["M9", 106.360, 154.255],
  ["M9", 106.360, 157.955],
  ["M9", 111.160, 143.155],
  ["M9", 111.160, 146.855],
  ["M9", 111.160, 150.555],
  ["M9", 111.160, 154.255],
  ["M9", 111.160, 157.955],
  ["M9", 115.960, 143.155],
  ["M9", 115.960, 146.855],
  ["M9", 115.960, 150.555],
  ["M9", 115.960, 154.255],
  ["M9", 115.960, 157.955],
  ["M9", 106.360, 183.155],
  ["M9", 106.360, 186.855],
  ["M9", 106.360, 190.555],
  ["M9", 106.360, 194.255],
  ["M9", 106.360, 197.955],
  ["M9", 111.160, 183.155],
  ["M9", 111.160, 186.855],
  ["M9", 111.160, 190.555],
  ["M9", 111.160, 194.255],
  ["M9", 111.160, 197.955],
  ["M9", 115.960, 183.155],
  ["M9", 115.960, 186.855],
  ["M9", 115.960, 190.555],
  ["M9", 115.960, 194.255],
  ["M9", 115.960, 197.955],
  ["M9", 106.360, 223.155],
  ["M9", 106.360, 226.855],
  ["M9", 106.360, 230.555],
  ["M9", 106.360, 234.255],
  ["M9", 106.360, 237.955],
  ["M9", 111.160, 223.155],
  ["M9", 111.160, 226.855],
  ["M9", 111.160, 230.555],
  ["M9", 111.160, 234.255],
  ["M9", 111.160, 237.955],
  ["M9", 115.960, 223.155],
  ["M9", 115.960, 226.855],
  ["M9", 115.960, 230.555],
  ["M9", 115.960, 234.255],
  ["M9", 115.960, 237.955],
  ["M9", 149.560, 23.155],
  ["M9", 149.560, 26.855],
  ["M9", 149.560, 30.555],
  ["M9", 149.560, 34.255],
  ["M9", 149.560, 37.955],
  ["M9", 154.360, 23.155],
  ["M9", 154.360, 26.855],
  ["M9", 154.360, 30.555],
  ["M9", 154.360, 34.255],
  ["M9", 154.360, 37.955],
  ["M9", 159.160, 23.155],
  ["M9", 159.160, 26.855],
  ["M9", 159.160, 30.555],
  ["M9", 159.160, 34.255],
  ["M9", 159.160, 37.955],
  ["M9", 149.560, 63.155],
  ["M9", 149.560, 66.855],
  ["M9", 149.560, 70.555],
  ["M9", 149.560, 74.255],
  ["M9", 149.560, 77.955],
  ["M9", 154.360, 63.155],
  ["M9", 154.360, 66.855],
  ["M9", 154.360, 70.555],
  ["M9", 154.360, 74.255],
  ["M9", 154.360, 77.955],
  ["M9", 159.160, 63.155],
  ["M9", 159.160, 66.855],
  ["M9", 159.160, 70.555],
  ["M9", 159.160, 74.255],
  ["M9", 159.160, 77.955],
  ["M9", 149.560, 103.155],
  ["M9", 149.560, 106.855],
  ["M9", 149.560, 110.555],
  ["M9", 149.560, 114.255],
  ["M9", 149.560, 117.955],
  ["M9", 154.360, 103.155],
  ["M9", 154.360, 106.855],
  ["M9", 154.360, 110.555],
  ["M9", 154.360, 114.255],
  ["M9", 154.360, 117.955],
  ["M9", 159.160, 103.155],
  ["M9", 159.160, 106.855],
  ["M9", 159.160, 110.555],
  ["M9", 159.160, 114.255],
  ["M9", 159.160, 117.955],
  ["M9", 149.560, 143.155],
  ["M9", 149.560, 146.855],
  ["M9", 149.560, 150.555],
  ["M9", 149.560, 154.255],
  ["M9", 149.560, 157.955],
  ["M9", 154.360, 143.155],
  ["M9", 154.360, 146.855],
  ["M9", 154.360, 150.555],
  ["M9", 154.360, 154.255],
  ["M9", 154.360, 157.955],
  ["M9", 159.160, 143.155],
  ["M9", 159.160, 146.855],
  ["M9", 159.160, 150.555],
  ["M9", 159.160, 154.255],
  ["M9", 159.160, 157.955],
  ["M9", 149.560, 183.155],
  ["M9", 149.560, 186.855],
  ["M9", 149.560, 190.555],
  ["M9", 149.560, 194.255],
  ["M9", 149.560, 197.955],
  ["M9", 154.360, 183.155],
  ["M9", 154.360, 186.855],
  ["M9", 154.360, 190.555],
  ["M9", 154.360, 194.255],
  ["M9", 154.360, 197.955],
  ["M9", 159.160, 183.155],
  ["M9", 159.160, 186.855],
  ["M9", 159.160, 190.555],
  ["M9", 159.160, 194.255],
  ["M9", 159.160, 197.955],
  ["M9", 149.560, 223.155],
  ["M9", 149.560, 226.855],
  ["M9", 149.560, 230.555],
  ["M9", 149.560, 234.255],
  ["M9", 149.560, 237.955],
  ["M9", 154.360, 223.155],
  ["M9", 154.360, 226.855],
  ["M9", 154.360, 230.555],
  ["M9", 154.360, 234.255],
  ["M9", 154.360, 237.955],
  ["M9", 159.160, 223.155],
  ["M9", 159.160, 226.855],
  ["M9", 159.160, 230.555],
  ["M9", 159.160, 234.255],
  ["M9", 159.160, 237.955],
  ["M9", 187.960, 23.155],
  ["M9", 187.960, 26.855],
  ["M9", 187.960, 30.555],
  ["M9", 187.960, 34.255],
  ["M9", 187.960, 37.955],
  ["M9", 192.760, 23.155],
  ["M9", 192.760, 26.855],
  ["M9", 192.760, 30.555],
  ["M9", 192.760, 34.255],
  ["M9", 192.760, 37.955],
  ["M9", 197.560, 23.155],
  ["M9", 197.560, 26.855],
  ["M9", 197.560, 30.555],
  ["M9", 197.560, 34.255],
  ["M9", 197.560, 37.955],
  ["M9", 187.960, 63.155],
  ["M9", 187.960, 66.855],
  ["M9", 187.960, 70.555],
  ["M9", 187.960, 74.255],
  ["M9", 187.960, 77.955],
  ["M9", 192.760, 63.155],
  ["M9", 192.760, 66.855],
  ["M9", 192.760, 70.555],
  ["M9", 192.760, 74.255],
  ["M9", 192.760, 77.955],
  ["M9", 197.560, 63.155],
  ["M9", 197.560, 66.855],
  ["M9", 197.560, 70.555],
  ["M9", 197.560, 74.255],
  ["M9", 197.560, 77.955],
  ["M9", 187.960, 103.155],
  ["M9", 187.960, 106.855],
  ["M9", 187.960, 110.555],
  ["M9", 187.960, 114.255],
  ["M9", 187.960, 117.955],
  ["M9", 192.760, 103.155],
  ["M9", 192.760, 106.855],
  ["M9", 192.760, 110.555],
  ["M9", 192.760, 114.255],
  ["M9", 192.760, 117.955],
  ["M9", 197.560, 103.155],
  ["M9", 197.560, 106.855],
  ["M9", 197.560, 110.555],
  ["M9", 197.560, 114.255],
  ["M9", 197.560, 117.955],
  ["M9", 187.960, 143.155],
  ["M9", 187.960, 146.855],
  ["M9", 187.960, 150.555],
  ["M9", 187.960, 154.255],
  ["M9", 187.960, 157.955],
  ["M9", 192.760, 143.155],
  ["M9", 192.760, 146.855],
  ["M9", 192.760, 150.555],
  ["M9", 192.760, 154.255],
  ["M9", 192.760, 157.955],
  ["M9", 197.560, 143.155],
  ["M9", 197.560, 146.855],
  ["M9", 197.560, 150.555],
  ["M9", 197.560, 154.255],
  ["M9", 197.560, 157.955],
  ["M9", 187.960, 183.155],
  ["M9", 187.960, 186.855],
  ["M9", 187.960, 190.555],
  ["M9", 187.960, 194.255],
  ["M9", 187.960, 197.955],
  ["M9", 192.760, 183.155],
  ["M9", 192.760, 186.855],
  ["M9", 192.760, 190.555],
  ["M9", 192.760, 194.255],
  ["M9", 192.760, 197.955],
  ["M9", 197.560, 183.155],
  ["M9", 197.560, 186.855],
  ["M9", 197.560, 190.555],
  ["M9", 197.560, 194.255],
  ["M9", 197.560, 197.955],
  ["M9", 187.960, 223.155],
  ["M9", 187.960, 226.855],
  ["M9", 187.960, 230.555],
  ["M9", 187.960, 234.255],
  ["M9", 187.960, 237.955],
  ["M9", 192.760, 223.155],
  ["M9", 192.760, 226.855],
  ["M9", 192.760, 230.555],
  ["M9", 192.760, 234.255],
  ["M9", 192.760, 237.955],
  ["M9", 197.560, 223.155],
  ["M9", 197.560, 226.855],
  ["M9", 197.560, 230.555],
  ["M9", 197.560, 234.255],
  ["M9", 197.560, 237.955],
  ["M9", 226.360, 23.155],
  ["M9", 226.360, 26.855],
  ["M9", 226.360, 30.555],
  ["M9", 226.360, 34.255],
  ["M9", 226.360, 37.955],
  ["M9", 231.160, 23.155],
  ["M9", 231.160, 26.855],
  ["M9", 231.160, 30.555],
  ["M9", 231.160, 34.255],
  ["M9", 231.160, 37.955],
  ["M9", 235.960, 23.155],
  ["M9", 235.960, 26.855],
  ["M9", 235.960, 30.555],
  ["M9", 235.960, 34.255],
  ["M9", 235.960, 37.955],
  ["M9", 226.360, 63.155],
  ["M9", 226.360, 66.855],
  ["M9", 226.360, 70.555],
  ["M9", 226.360, 74.255],
  ["M9", 226.360, 77.955],
  ["M9", 231.160, 63.155],
  ["M9", 231.160, 66.855],
  ["M9", 231.160, 70.555],
  ["M9", 231.160, 74.255],
  ["M9", 231.160, 77.955],
  ["M9", 235.960, 63.155],
  ["M9", 235.960, 66.855],
  ["M9", 235.960, 70.555],
  ["M9", 235.960, 74.255],
  ["M9", 235.960, 77.955],
  ["M9", 226.360, 103.155],
  ["M9", 226.360, 106.855],
  ["M9", 226.360, 110.555],
  ["M9", 226.360, 114.255],
  ["M9", 226.360, 117.955],
  ["M9", 231.160, 103.155],
  ["M9", 231.160, 106.855],
  ["M9", 231.160, 110.555],
  ["M9", 231.160, 114.255],
  ["M9", 231.160, 117.955],
  ["M9", 235.960, 103.155],
  ["M9", 235.960, 106.855],
  ["M9", 235.960, 110.555],
  ["M9", 235.960, 114.255],
  ["M9", 235.960, 117.955],
  ["M9", 226.360, 143.155],
  ["M9", 226.360, 146.855],
  ["M9", 226.360, 150.555],
  ["M9", 226.360, 154.255],
  ["M9", 226.360, 157.955],
  ["M9", 231.160, 143.155],
  ["M9", 231.160, 146.855],
  ["M9", 231.160, 150.555],
  ["M9", 231.160, 154.255],
  ["M9", 231.160, 157.955],
  ["M9", 235.960, 143.155],
  ["M9", 235.960, 146.855],
  ["M9", 235.960, 150.555],
  ["M9", 235.960, 154.255],
  ["M9", 235.960, 157.955],
  ["M9", 226.360, 183.155],
  ["M9", 226.360, 186.855],
  ["M9", 226.360, 190.555],
  ["M9", 226.360, 194.255],
  ["M9", 226.360, 197.955],
  ["M9", 231.160, 183.155],
  ["M9", 231.160, 186.855],
  ["M9", 231.160, 190.555],
  ["M9", 231.160, 194.255],
  ["M9", 231.160, 197.955],
  ["M9", 235.960, 183.155],
  ["M9", 235.960, 186.855],
  ["M9", 235.960, 190.555],
  ["M9", 235.960, 194.255],
  ["M9", 235.960, 197.955],
  ["M9", 226.360, 223.155],
  ["M9", 226.360, 226.855],
  ["M9", 226.360, 230.555],
  ["M9", 226.360, 234.255],
  ["M9", 226.360, 237.955],
  ["M9", 231.160, 223.155],
  ["M9", 231.160, 226.855],
  ["M9", 231.160, 230.555],
  ["M9", 231.160, 234.255],
  ["M9", 231.160, 237.955],
  ["M9", 235.960, 223.155],
  ["M9", 235.960, 226.855],
  ["M9", 235.960, 230.555],
  ["M9", 235.960, 234.255],
  ["M9", 235.960, 237.955],
  ["M9", 269.560, 23.155],
  ["M9", 269.560, 26.855],
  ["M9", 269.560, 30.555],
  ["M9", 269.560, 34.255],
  ["M9", 269.560, 37.955],
  ["M9", 274.360, 23.155],
  ["M9", 274.360, 26.855],
  ["M9", 274.360, 30.555],
  ["M9", 274.360, 34.255],
  ["M9", 274.360, 37.955],
  ["M9", 279.160, 23.155],
  ["M9", 279.160, 26.855],
  ["M9", 279.160, 30.555],
  ["M9", 279.160, 34.255],
  ["M9", 279.160, 37.955],
  ["M9", 269.560, 63.155],
  ["M9", 269.560, 66.855],
  ["M9", 269.560, 70.555],
  ["M9", 269.560, 74.255],
  ["M9", 269.560, 77.955],
  ["M9", 274.360, 63.155],
  ["M9", 274.360, 66.855],
  ["M9", 274.360, 70.555],
  ["M9", 274.360, 74.255],
  ["M9", 274.360, 77.955],
  ["M9", 279.160, 63.155],
  ["M9", 279.160, 66.855],
  ["M9", 279.160, 70.555],
  ["M9", 279.160, 74.255],
  ["M9", 279.160, 77.955],
  ["M9", 269.560, 103.155],
  ["M9", 269.560, 106.855],
  ["M9", 269.560, 110.555],
  ["M9", 269.560, 114.255],
  ["M9", 269.560, 117.955],
  ["M9", 274.360, 103.155],
  ["M9", 274.360, 106.855],
  ["M9", 274.360, 110.555],
  ["M9", 274.360, 114.255],
  ["M9", 274.360, 117.955],
  ["M9", 279.160, 103.155],
  ["M9", 279.160, 106.855],
  ["M9", 279.160, 110.555],
  ["M9", 279.160, 114.255],
  ["M9", 279.160, 117.955],
  ["M9", 269.560, 143.155],
  ["M9", 269.560, 146.855],
  ["M9", 269.560, 150.555],
  ["M9", 269.560, 154.255],
  ["M9", 269.560, 157.955],
  ["M9", 274.360, 143.155],
  ["M9", 274.360, 146.855],
  ["M9", 274.360, 150.555],
  ["M9", 274.360, 154.255],
  ["M9", 274.360, 157.955],
  ["M9", 279.160, 143.155],
  ["M9", 279.160, 146.855],
  ["M9", 279.160, 150.555],
  ["M9", 279.160, 154.255],
  ["M9", 279.160, 157.955],
  ["M9", 269.560, 183.155],
  ["M9", 269.560, 186.855],
  ["M9", 269.560, 190.555],
  ["M9", 269.560, 194.255],
  ["M9", 269.560, 197.955],
  ["M9", 274.360, 183.155],
  ["M9", 274.360, 186.855],
  ["M9", 274.360, 190.555],
  ["M9", 274.360, 194.255],
  ["M9", 274.360, 197.955],
  ["M9", 279.160, 183.155],
  ["M9", 279.160, 186.855],
  ["M9", 279.160, 190.555],
  ["M9", 279.160, 194.255],
  ["M9", 279.160, 197.955],
  ["M9", 269.560, 223.155],
  ["M9", 269.560, 226.855],
  ["M9", 269.560, 230.555],
  ["M9", 269.560, 234.255],
  ["M9", 269.560, 237.955],
  ["M9", 274.360, 223.155],
  ["M9", 274.360, 226.855],
  ["M9", 274.360, 230.555],
  ["M9", 274.360, 234.255],
  ["M9", 274.360, 237.955],
  ["M9", 279.160, 223.155],
  ["M9", 279.160, 226.855],
  ["M9", 279.160, 230.555],
  ["M9", 279.160, 234.255],
  ["M9", 279.160, 237.955],
  ["M9", 307.960, 23.155],
  ["M9", 307.960, 26.855],
  ["M9", 307.960, 30.555],
  ["M9", 307.960, 34.255],
  ["M9", 307.960, 37.955],
  ["M9", 312.760, 23.155],
  ["M9", 312.760, 26.855],
  ["M9", 312.760, 30.555],
  ["M9", 312.760, 34.255],
  ["M9", 312.760, 37.955],
  ["M9", 317.560, 23.155],
  ["M9", 317.560, 26.855],
  ["M9", 317.560, 30.555],
  ["M9", 317.560, 34.255],
  ["M9", 317.560, 37.955],
  ["M9", 307.960, 63.155],
  ["M9", 307.960, 66.855],
  ["M9", 307.960, 70.555],
  ["M9", 307.960, 74.255],
  ["M9", 307.960, 77.955],
  ["M9", 312.760, 63.155],
  ["M9", 312.760, 66.855],
  ["M9", 312.760, 70.555],
  ["M9", 312.760, 74.255],
  ["M9", 312.760, 77.955],
  ["M9", 317.560, 63.155],
  ["M9", 317.560, 66.855],
  ["M9", 317.560, 70.555],
  ["M9", 317.560, 74.255],
  ["M9", 317.560, 77.955],
  ["M9", 307.960, 103.155],
  ["M9", 307.960, 106.855],
  ["M9", 307.960, 110.555],
  ["M9", 307.960, 114.255],
  ["M9", 307.960, 117.955],
  ["M9", 312.760, 103.155],
  ["M9", 312.760, 106.855],
  ["M9", 312.760, 110.555],
  ["M9", 312.760, 114.255],
  ["M9", 312.760, 117.955],
  ["M9", 317.560, 103.155],
  ["M9", 317.560, 106.855],
  ["M9", 317.560, 110.555],
  ["M9", 317.560, 114.255],
  ["M9", 317.560, 117.955],
  ["M9", 307.960, 143.155],
  ["M9", 307.960, 146.855],
  ["M9", 307.960, 150.555],
  ["M9", 307.960, 154.255],
  ["M9", 307.960, 157.955],
  ["M9", 312.760, 143.155],
  ["M9", 312.760, 146.855],
  ["M9", 312.760, 150.555],
  ["M9", 312.760, 154.255],
  ["M9", 312.760, 157.955],
  ["M9", 317.560, 143.155],
  ["M9", 317.560, 146.855],
  ["M9", 317.560, 150.555],
  ["M9", 317.560, 154.255],
  ["M9", 317.560, 157.955],
  ["M9", 307.960, 183.155],
  ["M9", 307.960, 186.855],
  ["M9", 307.960, 190.555],
  ["M9", 307.960, 194.255],
  ["M9", 307.960, 197.955],
  ["M9", 312.760, 183.155],
  ["M9", 312.760, 186.855],
  ["M9", 312.760, 190.555],
  ["M9", 312.760, 194.255],
  ["M9", 312.760, 197.955],
  ["M9", 317.560, 183.155],
  ["M9", 317.560, 186.855],
  ["M9", 317.560, 190.555],
  ["M9", 317.560, 194.255],
  ["M9", 317.560, 197.955],
  ["M9", 307.960, 223.155],
  ["M9", 307.960, 226.855],
  ["M9", 307.960, 230.555],
  ["M9", 307.960, 234.255],
  ["M9", 307.960, 237.955],
  ["M9", 312.760, 223.155],
  ["M9", 312.760, 226.855],
  ["M9", 312.760, 230.555],
  ["M9", 312.760, 234.255],
  ["M9", 312.760, 237.955],
  ["M9", 317.560, 223.155],
  ["M9", 317.560, 226.855],
  ["M9", 317.560, 230.555],
  ["M9", 317.560, 234.255],
  ["M9", 317.560, 237.955],
  ["M9", 346.360, 23.155],
  ["M9", 346.360, 26.855],
  ["M9", 346.360, 30.555],
  ["M9", 346.360, 34.255],
  ["M9", 346.360, 37.955],
  ["M9", 351.160, 23.155],
  ["M9", 351.160, 26.855],
  ["M9", 351.160, 30.555],
  ["M9", 351.160, 34.255],
  ["M9", 351.160, 37.955],
  ["M9", 355.960, 23.155],
  ["M9", 355.960, 26.855],
  ["M9", 355.960, 30.555],
  ["M9", 355.960, 34.255],
  ["M9", 355.960, 37.955],
  ["M9", 346.360, 63.155],
  ["M9", 346.360, 66.855],
  ["M9", 346.360, 70.555],
  ["M9", 346.360, 74.255],
  ["M9", 346.360, 77.955],
  ["M9", 351.160, 63.155],
  ["M9", 351.160, 66.855],
  ["M9", 351.160, 70.555],
  ["M9", 351.160, 74.255],
  ["M9", 351.160, 77.955],
  ["M9", 355.960, 63.155],
  ["M9", 355.960, 66.855],
  ["M9", 355.960, 70.555],
  ["M9", 355.960, 74.255],
  ["M9", 355.960, 77.955],
  ["M9", 346.360, 103.155],
  ["M9", 346.360, 106.855],
  ["M9", 346.360, 110.555],
  ["M9", 346.360, 114.255],
  ["M9", 346.360, 117.955],
  ["M9", 351.160, 103.155],
  ["M9", 351.160, 106.855],
  ["M9", 351.160, 110.555],
  ["M9", 351.160, 114.255],
  ["M9", 351.160, 117.955],
  ["M9", 355.960, 103.155],
  ["M9", 355.960, 106.855],
  ["M9", 355.960, 110.555],
  ["M9", 355.960, 114.255],
  ["M9", 355.960, 117.955],
  ["M9", 346.360, 143.155],
  ["M9", 346.360, 146.855],
  ["M9", 346.360, 150.555],
  ["M9", 346.360, 154.255],
  ["M9", 346.360, 157.955],
  ["M9", 351.160, 143.155],
  ["M9", 351.160, 146.855],
  ["M9", 351.160, 150.555],
  ["M9", 351.160, 154.255],
  ["M9", 351.160, 157.955],
  ["M9", 355.960, 143.155],
  ["M9", 355.960, 146.855],
  ["M9", 355.960, 150.555],
  ["M9", 355.960, 154.255],
  ["M9", 355.960, 157.955],
  ["M9", 346.360, 183.155],
  ["M9", 346.360, 186.855],
  ["M9", 346.360, 190.555],
  ["M9", 346.360, 194.255],
  ["M9", 346.360, 197.955],
  ["M9", 351.160, 183.155],
  ["M9", 351.160, 186.855],
  ["M9", 351.160, 190.555],
  ["M9", 351.160, 194.255],
  ["M9", 351.160, 197.955],
  ["M9", 355.960, 183.155],
  ["M9", 355.960, 186.855],
  ["M9", 355.960, 190.555],
  ["M9", 355.960, 194.255],
  ["M9", 355.960, 197.955],
  ["M9", 346.360, 223.155],
  ["M9", 346.360, 226.855],
  ["M9", 346.360, 230.555],
  ["M9", 346.360, 234.255],
  ["M9", 346.360, 237.955],
  ["M9", 351.160, 223.155],
  ["M9", 351.160, 226.855],
  ["M9", 351.160, 230.555],
  ["M9", 351.160, 234.255],
  ["M9", 351.160, 237.955],
  ["M9", 355.960, 223.155],
  ["M9", 355.960, 226.855],
  ["M9", 355.960, 230.555],
  ["M9", 355.960, 234.255],
  ["M9", 355.960, 237.955],
]
