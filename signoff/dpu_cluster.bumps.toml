# M9 straps under the bump pads, from final.def by scripts/bump_sources.py (40 um pitch, 16 um pads, 5 points along each strap under a pad)
[power.sources]
# VDD: 60 pads, 900 points
VDD = [
  ["M9", 7.960, 8.015],
  ["M9", 7.960, 11.715],
  ["M9", 7.960, 15.415],
  ["M9", 7.960, 19.115],
  ["M9", 7.960, 22.815],
  ["M9", 12.760, 8.015],
  ["M9", 12.760, 11.715],
  ["M9", 12.760, 15.415],
  ["M9", 12.760, 19.115],
  ["M9", 12.760, 22.815],
  ["M9", 17.560, 8.015],
  ["M9", 17.560, 11.715],
  ["M9", 17.560, 15.415],
  ["M9", 17.560, 19.115],
  ["M9", 17.560, 22.815],
  ["M9", 7.960, 48.015],
  ["M9", 7.960, 51.715],
  ["M9", 7.960, 55.415],
  ["M9", 7.960, 59.115],
  ["M9", 7.960, 62.815],
  ["M9", 12.760, 48.015],
  ["M9", 12.760, 51.715],
  ["M9", 12.760, 55.415],
  ["M9", 12.760, 59.115],
  ["M9", 12.760, 62.815],
  ["M9", 17.560, 48.015],
  ["M9", 17.560, 51.715],
  ["M9", 17.560, 55.415],
  ["M9", 17.560, 59.115],
  ["M9", 17.560, 62.815],
  ["M9", 7.960, 88.015],
  ["M9", 7.960, 91.715],
  ["M9", 7.960, 95.415],
  ["M9", 7.960, 99.115],
  ["M9", 7.960, 102.815],
  ["M9", 12.760, 88.015],
  ["M9", 12.760, 91.715],
  ["M9", 12.760, 95.415],
  ["M9", 12.760, 99.115],
  ["M9", 12.760, 102.815],
  ["M9", 17.560, 88.015],
  ["M9", 17.560, 91.715],
  ["M9", 17.560, 95.415],
  ["M9", 17.560, 99.115],
  ["M9", 17.560, 102.815],
  ["M9", 7.960, 128.015],
  ["M9", 7.960, 131.715],
  ["M9", 7.960, 135.415],
  ["M9", 7.960, 139.115],
  ["M9", 7.960, 142.815],
  ["M9", 12.760, 128.015],
  ["M9", 12.760, 131.715],
  ["M9", 12.760, 135.415],
  ["M9", 12.760, 139.115],
  ["M9", 12.760, 142.815],
  ["M9", 17.560, 128.015],
  ["M9", 17.560, 131.715],
  ["M9", 17.560, 135.415],
  ["M9", 17.560, 139.115],
  ["M9", 17.560, 142.815],
  ["M9", 7.960, 168.015],
  ["M9", 7.960, 171.715],
  ["M9", 7.960, 175.415],
  ["M9", 7.960, 179.115],
  ["M9", 7.960, 182.815],
  ["M9", 12.760, 168.015],
  ["M9", 12.760, 171.715],
  ["M9", 12.760, 175.415],
  ["M9", 12.760, 179.115],
  ["M9", 12.760, 182.815],
  ["M9", 17.560, 168.015],
  ["M9", 17.560, 171.715],
  ["M9", 17.560, 175.415],
  ["M9", 17.560, 179.115],
  ["M9", 17.560, 182.815],
  ["M9", 7.960, 208.015],
  ["M9", 7.960, 211.715],
  ["M9", 7.960, 215.415],
  ["M9", 7.960, 219.115],
  ["M9", 7.960, 222.815],
  ["M9", 12.760, 208.015],
  ["M9", 12.760, 211.715],
  ["M9", 12.760, 215.415],
  ["M9", 12.760, 219.115],
  ["M9", 12.760, 222.815],
  ["M9", 17.560, 208.015],
  ["M9", 17.560, 211.715],
  ["M9", 17.560, 215.415],
  ["M9", 17.560, 219.115],
  ["M9", 17.560, 222.815],
  ["M9", 46.360, 8.015],
  ["M9", 46.360, 11.715],
  ["M9", 46.360, 15.415],
  ["M9", 46.360, 19.115],
  ["M9", 46.360, 22.815],
  ["M9", 51.160, 8.015],
  ["M9", 51.160, 11.715],
  ["M9", 51.160, 15.415],
  ["M9", 51.160, 19.115],
  ["M9", 51.160, 22.815],
  ["M9", 55.960, 8.015],
  ["M9", 55.960, 11.715],
  ["M9", 55.960, 15.415],
  ["M9", 55.960, 19.115],
  ["M9", 55.960, 22.815],
  ["M9", 46.360, 48.015],
  ["M9", 46.360, 51.715],
  ["M9", 46.360, 55.415],
  ["M9", 46.360, 59.115],
  ["M9", 46.360, 62.815],
  ["M9", 51.160, 48.015],
  ["M9", 51.160, 51.715],
  ["M9", 51.160, 55.415],
  ["M9", 51.160, 59.115],
  ["M9", 51.160, 62.815],
  ["M9", 55.960, 48.015],
  ["M9", 55.960, 51.715],
  ["M9", 55.960, 55.415],
  ["M9", 55.960, 59.115],
  ["M9", 55.960, 62.815],
  ["M9", 46.360, 88.015],
  ["M9", 46.360, 91.715],
  ["M9", 46.360, 95.415],
  ["M9", 46.360, 99.115],
  ["M9", 46.360, 102.815],
  ["M9", 51.160, 88.015],
  ["M9", 51.160, 91.715],
  ["M9", 51.160, 95.415],
  ["M9", 51.160, 99.115],
  ["M9", 51.160, 102.815],
  ["M9", 55.960, 88.015],
  ["M9", 55.960, 91.715],
  ["M9", 55.960, 95.415],
  ["M9", 55.960, 99.115],
  ["M9", 55.960, 102.815],
  ["M9", 46.360, 128.015],
  ["M9", 46.360, 131.715],
  ["M9", 46.360, 135.415],
  ["M9", 46.360, 139.115],
  ["M9", 46.360, 142.815],
  ["M9", 51.160, 128.015],
  ["M9", 51.160, 131.715],
  ["M9", 51.160, 135.415],
  ["M9", 51.160, 139.115],
  ["M9", 51.160, 142.815],
  ["M9", 55.960, 128.015],
  ["M9", 55.960, 131.715],
  ["M9", 55.960, 135.415],
  ["M9", 55.960, 139.115],
  ["M9", 55.960, 142.815],
  ["M9", 46.360, 168.015],
  ["M9", 46.360, 171.715],
  ["M9", 46.360, 175.415],
  ["M9", 46.360, 179.115],
  ["M9", 46.360, 182.815],
  ["M9", 51.160, 168.015],
  ["M9", 51.160, 171.715],
  ["M9", 51.160, 175.415],
  ["M9", 51.160, 179.115],
  ["M9", 51.160, 182.815],
  ["M9", 55.960, 168.015],
  ["M9", 55.960, 171.715],
  ["M9", 55.960, 175.415],
  ["M9", 55.960, 179.115],
  ["M9", 55.960, 182.815],
  ["M9", 46.360, 208.015],
  ["M9", 46.360, 211.715],
  ["M9", 46.360, 215.415],
  ["M9", 46.360, 219.115],
  ["M9", 46.360, 222.815],
  ["M9", 51.160, 208.015],
  ["M9", 51.160, 211.715],
  ["M9", 51.160, 215.415],
  ["M9", 51.160, 219.115],
  ["M9", 51.160, 222.815],
  ["M9", 55.960, 208.015],
  ["M9", 55.960, 211.715],
  ["M9", 55.960, 215.415],
  ["M9", 55.960, 219.115],
  ["M9", 55.960, 222.815],
  ["M9", 84.760, 8.015],
  ["M9", 84.760, 11.715],
  ["M9", 84.760, 15.415],
  ["M9", 84.760, 19.115],
  ["M9", 84.760, 22.815],
  ["M9", 89.560, 8.015],
  ["M9", 89.560, 11.715],
  ["M9", 89.560, 15.415],
  ["M9", 89.560, 19.115],
  ["M9", 89.560, 22.815],
  ["M9", 94.360, 8.015],
  ["M9", 94.360, 11.715],
  ["M9", 94.360, 15.415],
  ["M9", 94.360, 19.115],
  ["M9", 94.360, 22.815],
  ["M9", 84.760, 48.015],
  ["M9", 84.760, 51.715],
  ["M9", 84.760, 55.415],
  ["M9", 84.760, 59.115],
  ["M9", 84.760, 62.815],
  ["M9", 89.560, 48.015],
  ["M9", 89.560, 51.715],
  ["M9", 89.560, 55.415],
  ["M9", 89.560, 59.115],
  ["M9", 89.560, 62.815],
  ["M9", 94.360, 48.015],
  ["M9", 94.360, 51.715],
  ["M9", 94.360, 55.415],
  ["M9", 94.360, 59.115],
  ["M9", 94.360, 62.815],
  ["M9", 84.760, 88.015],
  ["M9", 84.760, 91.715],
  ["M9", 84.760, 95.415],
  ["M9", 84.760, 99.115],
  ["M9", 84.760, 102.815],
  ["M9", 89.560, 88.015],
  ["M9", 89.560, 91.715],
  ["M9", 89.560, 95.415],
  ["M9", 89.560, 99.115],
  ["M9", 89.560, 102.815],
  ["M9", 94.360, 88.015],
  ["M9", 94.360, 91.715],
  ["M9", 94.360, 95.415],
  ["M9", 94.360, 99.115],
  ["M9", 94.360, 102.815],
  ["M9", 84.760, 128.015],
  ["M9", 84.760, 131.715],
  ["M9", 84.760, 135.415],
  ["M9", 84.760, 139.115],
  ["M9", 84.760, 142.815],
  ["M9", 89.560, 128.015],
  ["M9", 89.560, 131.715],
  ["M9", 89.560, 135.415],
  ["M9", 89.560, 139.115],
  ["M9", 89.560, 142.815],
  ["M9", 94.360, 128.015],
  ["M9", 94.360, 131.715],
  ["M9", 94.360, 135.415],
  ["M9", 94.360, 139.115],
  ["M9", 94.360, 142.815],
  ["M9", 84.760, 168.015],
  ["M9", 84.760, 171.715],
  ["M9", 84.760, 175.415],
  ["M9", 84.760, 179.115],
  ["M9", 84.760, 182.815],
  ["M9", 89.560, 168.015],
  ["M9", 89.560, 171.715],
  ["M9", 89.560, 175.415],
  ["M9", 89.560, 179.115],
  ["M9", 89.560, 182.815],
  ["M9", 94.360, 168.015],
  ["M9", 94.360, 171.715],
  ["M9", 94.360, 175.415],
  ["M9", 94.360, 179.115],
  ["M9", 94.360, 182.815],
  ["M9", 84.760, 208.015],
  ["M9", 84.760, 211.715],
  ["M9", 84.760, 215.415],
  ["M9", 84.760, 219.115],
  ["M9", 84.760, 222.815],
  ["M9", 89.560, 208.015],
  ["M9", 89.560, 211.715],
  ["M9", 89.560, 215.415],
  ["M9", 89.560, 219.115],
  ["M9", 89.560, 222.815],
  ["M9", 94.360, 208.015],
  ["M9", 94.360, 211.715],
  ["M9", 94.360, 215.415],
  ["M9", 94.360, 219.115],
  ["M9", 94.360, 222.815],
  ["M9", 127.960, 8.015],
  ["M9", 127.960, 11.715],
  ["M9", 127.960, 15.415],
  ["M9", 127.960, 19.115],
  ["M9", 127.960, 22.815],
  ["M9", 132.760, 8.015],
  ["M9", 132.760, 11.715],
  ["M9", 132.760, 15.415],
  ["M9", 132.760, 19.115],
  ["M9", 132.760, 22.815],
  ["M9", 137.560, 8.015],
  ["M9", 137.560, 11.715],
  ["M9", 137.560, 15.415],
  ["M9", 137.560, 19.115],
  ["M9", 137.560, 22.815],
  ["M9", 127.960, 48.015],
  ["M9", 127.960, 51.715],
  ["M9", 127.960, 55.415],
  ["M9", 127.960, 59.115],
  ["M9", 127.960, 62.815],
  ["M9", 132.760, 48.015],
  ["M9", 132.760, 51.715],
  ["M9", 132.760, 55.415],
  ["M9", 132.760, 59.115],
  ["M9", 132.760, 62.815],
  ["M9", 137.560, 48.015],
  ["M9", 137.560, 51.715],
  ["M9", 137.560, 55.415],
  ["M9", 137.560, 59.115],
  ["M9", 137.560, 62.815],
  ["M9", 127.960, 88.015],
  ["M9", 127.960, 91.715],
  ["M9", 127.960, 95.415],
  ["M9", 127.960, 99.115],
  ["M9", 127.960, 102.815],
  ["M9", 132.760, 88.015],
  ["M9", 132.760, 91.715],
  ["M9", 132.760, 95.415],
  ["M9", 132.760, 99.115],
  ["M9", 132.760, 102.815],
  ["M9", 137.560, 88.015],
  ["M9", 137.560, 91.715],
  ["M9", 137.560, 95.415],
  ["M9", 137.560, 99.115],
  ["M9", 137.560, 102.815],
  ["M9", 127.960, 128.015],
  ["M9", 127.960, 131.715],
  ["M9", 127.960, 135.415],
  ["M9", 127.960, 139.115],
  ["M9", 127.960, 142.815],
  ["M9", 132.760, 128.015],
  ["M9", 132.760, 131.715],
  ["M9", 132.760, 135.415],
  ["M9", 132.760, 139.115],
  ["M9", 132.760, 142.815],
  ["M9", 137.560, 128.015],
  ["M9", 137.560, 131.715],
  ["M9", 137.560, 135.415],
  ["M9", 137.560, 139.115],
  ["M9", 137.560, 142.815],
  ["M9", 127.960, 168.015],
  ["M9", 127.960, 171.715],
  ["M9", 127.960, 175.415],
  ["M9", 127.960, 179.115],
  ["M9", 127.960, 182.815],
  ["M9", 132.760, 168.015],
  ["M9", 132.760, 171.715],
  ["M9", 132.760, 175.415],
  ["M9", 132.760, 179.115],
  ["M9", 132.760, 182.815],
  ["M9", 137.560, 168.015],
  ["M9", 137.560, 171.715],
  ["M9", 137.560, 175.415],
  ["M9", 137.560, 179.115],
  ["M9", 137.560, 182.815],
  ["M9", 127.960, 208.015],
  ["M9", 127.960, 211.715],
  ["M9", 127.960, 215.415],
  ["M9", 127.960, 219.115],
  ["M9", 127.960, 222.815],
  ["M9", 132.760, 208.015],
  ["M9", 132.760, 211.715],
  ["M9", 132.760, 215.415],
  ["M9", 132.760, 219.115],
  ["M9", 132.760, 222.815],
  ["M9", 137.560, 208.015],
  ["M9", 137.560, 211.715],
  ["M9", 137.560, 215.415],
  ["M9", 137.560, 219.115],
  ["M9", 137.560, 222.815],
  ["M9", 166.360, 8.015],
  ["M9", 166.360, 11.715],
  ["M9", 166.360, 15.415],
  ["M9", 166.360, 19.115],
  ["M9", 166.360, 22.815],
  ["M9", 171.160, 8.015],
  ["M9", 171.160, 11.715],
  ["M9", 171.160, 15.415],
  ["M9", 171.160, 19.115],
  ["M9", 171.160, 22.815],
  ["M9", 175.960, 8.015],
  ["M9", 175.960, 11.715],
  ["M9", 175.960, 15.415],
  ["M9", 175.960, 19.115],
  ["M9", 175.960, 22.815],
  ["M9", 166.360, 48.015],
  ["M9", 166.360, 51.715],
  ["M9", 166.360, 55.415],
  ["M9", 166.360, 59.115],
  ["M9", 166.360, 62.815],
  ["M9", 171.160, 48.015],
  ["M9", 171.160, 51.715],
  ["M9", 171.160, 55.415],
  ["M9", 171.160, 59.115],
  ["M9", 171.160, 62.815],
  ["M9", 175.960, 48.015],
  ["M9", 175.960, 51.715],
  ["M9", 175.960, 55.415],
  ["M9", 175.960, 59.115],
  ["M9", 175.960, 62.815],
  ["M9", 166.360, 88.015],
  ["M9", 166.360, 91.715],
  ["M9", 166.360, 95.415],
  ["M9", 166.360, 99.115],
  ["M9", 166.360, 102.815],
  ["M9", 171.160, 88.015],
  ["M9", 171.160, 91.715],
  ["M9", 171.160, 95.415],
  ["M9", 171.160, 99.115],
  ["M9", 171.160, 102.815],
  ["M9", 175.960, 88.015],
  ["M9", 175.960, 91.715],
  ["M9", 175.960, 95.415],
  ["M9", 175.960, 99.115],
  ["M9", 175.960, 102.815],
  ["M9", 166.360, 128.015],
  ["M9", 166.360, 131.715],
  ["M9", 166.360, 135.415],
  ["M9", 166.360, 139.115],
  ["M9", 166.360, 142.815],
  ["M9", 171.160, 128.015],
  ["M9", 171.160, 131.715],
  ["M9", 171.160, 135.415],
  ["M9", 171.160, 139.115],
  ["M9", 171.160, 142.815],
  ["M9", 175.960, 128.015],
  ["M9", 175.960, 131.715],
  ["M9", 175.960, 135.415],
  ["M9", 175.960, 139.115],
  ["M9", 175.960, 142.815],
  ["M9", 166.360, 168.015],
  ["M9", 166.360, 171.715],
  ["M9", 166.360, 175.415],
  ["M9", 166.360, 179.115],
  ["M9", 166.360, 182.815],
  ["M9", 171.160, 168.015],
  ["M9", 171.160, 171.715],
  ["M9", 171.160, 175.415],
  ["M9", 171.160, 179.115],
  ["M9", 171.160, 182.815],
  ["M9", 175.960, 168.015],
  ["M9", 175.960, 171.715],
  ["M9", 175.960, 175.415],
  ["M9", 175.960, 179.115],
  ["M9", 175.960, 182.815],
  ["M9", 166.360, 208.015],
  ["M9", 166.360, 211.715],
  ["M9", 166.360, 215.415],
  ["M9", 166.360, 219.115],
  ["M9", 166.360, 222.815],
  ["M9", 171.160, 208.015],
  ["M9", 171.160, 211.715],
  ["M9", 171.160, 215.415],
  ["M9", 171.160, 219.115],
  ["M9", 171.160, 222.815],
  ["M9", 175.960, 208.015],
  ["M9", 175.960, 211.715],
  ["M9", 175.960, 215.415],
  ["M9", 175.960, 219.115],
  ["M9", 175.960, 222.815],
  ["M9", 204.760, 8.015],
  ["M9", 204.760, 11.715],
  ["M9", 204.760, 15.415],
  ["M9", 204.760, 19.115],
  ["M9", 204.760, 22.815],
  ["M9", 209.560, 8.015],
  ["M9", 209.560, 11.715],
  ["M9", 209.560, 15.415],
  ["M9", 209.560, 19.115],
  ["M9", 209.560, 22.815],
  ["M9", 214.360, 8.015],
  ["M9", 214.360, 11.715],
  ["M9", 214.360, 15.415],
  ["M9", 214.360, 19.115],
  ["M9", 214.360, 22.815],
  ["M9", 204.760, 48.015],
  ["M9", 204.760, 51.715],
  ["M9", 204.760, 55.415],
  ["M9", 204.760, 59.115],
  ["M9", 204.760, 62.815],
  ["M9", 209.560, 48.015],
  ["M9", 209.560, 51.715],
  ["M9", 209.560, 55.415],
  ["M9", 209.560, 59.115],
  ["M9", 209.560, 62.815],
  ["M9", 214.360, 48.015],
  ["M9", 214.360, 51.715],
  ["M9", 214.360, 55.415],
  ["M9", 214.360, 59.115],
  ["M9", 214.360, 62.815],
  ["M9", 204.760, 88.015],
  ["M9", 204.760, 91.715],
  ["M9", 204.760, 95.415],
  ["M9", 204.760, 99.115],
  ["M9", 204.760, 102.815],
  ["M9", 209.560, 88.015],
  ["M9", 209.560, 91.715],
  ["M9", 209.560, 95.415],
  ["M9", 209.560, 99.115],
  ["M9", 209.560, 102.815],
  ["M9", 214.360, 88.015],
  ["M9", 214.360, 91.715],
  ["M9", 214.360, 95.415],
  ["M9", 214.360, 99.115],
  ["M9", 214.360, 102.815],
  ["M9", 204.760, 128.015],
  ["M9", 204.760, 131.715],
  ["M9", 204.760, 135.415],
  ["M9", 204.760, 139.115],
  ["M9", 204.760, 142.815],
  ["M9", 209.560, 128.015],
  ["M9", 209.560, 131.715],
  ["M9", 209.560, 135.415],
  ["M9", 209.560, 139.115],
  ["M9", 209.560, 142.815],
  ["M9", 214.360, 128.015],
  ["M9", 214.360, 131.715],
  ["M9", 214.360, 135.415],
  ["M9", 214.360, 139.115],
  ["M9", 214.360, 142.815],
  ["M9", 204.760, 168.015],
  ["M9", 204.760, 171.715],
  ["M9", 204.760, 175.415],
  ["M9", 204.760, 179.115],
  ["M9", 204.760, 182.815],
  ["M9", 209.560, 168.015],
  ["M9", 209.560, 171.715],
  ["M9", 209.560, 175.415],
  ["M9", 209.560, 179.115],
  ["M9", 209.560, 182.815],
  ["M9", 214.360, 168.015],
  ["M9", 214.360, 171.715],
  ["M9", 214.360, 175.415],
  ["M9", 214.360, 179.115],
  ["M9", 214.360, 182.815],
  ["M9", 204.760, 208.015],
  ["M9", 204.760, 211.715],
  ["M9", 204.760, 215.415],
  ["M9", 204.760, 219.115],
  ["M9", 204.760, 222.815],
  ["M9", 209.560, 208.015],
  ["M9", 209.560, 211.715],
  ["M9", 209.560, 215.415],
  ["M9", 209.560, 219.115],
  ["M9", 209.560, 222.815],
  ["M9", 214.360, 208.015],
  ["M9", 214.360, 211.715],
  ["M9", 214.360, 215.415],
  ["M9", 214.360, 219.115],
  ["M9", 214.360, 222.815],
  ["M9", 247.960, 8.015],
  ["M9", 247.960, 11.715],
  ["M9", 247.960, 15.415],
  ["M9", 247.960, 19.115],
  ["M9", 247.960, 22.815],
  ["M9", 252.760, 8.015],
  ["M9", 252.760, 11.715],
  ["M9", 252.760, 15.415],
  ["M9", 252.760, 19.115],
  ["M9", 252.760, 22.815],
  ["M9", 257.560, 8.015],
  ["M9", 257.560, 11.715],
  ["M9", 257.560, 15.415],
  ["M9", 257.560, 19.115],
  ["M9", 257.560, 22.815],
  ["M9", 247.960, 48.015],
  ["M9", 247.960, 51.715],
  ["M9", 247.960, 55.415],
  ["M9", 247.960, 59.115],
  ["M9", 247.960, 62.815],
  ["M9", 252.760, 48.015],
  ["M9", 252.760, 51.715],
  ["M9", 252.760, 55.415],
  ["M9", 252.760, 59.115],
  ["M9", 252.760, 62.815],
  ["M9", 257.560, 48.015],
  ["M9", 257.560, 51.715],
  ["M9", 257.560, 55.415],
  ["M9", 257.560, 59.115],
  ["M9", 257.560, 62.815],
  ["M9", 247.960, 88.015],
  ["M9", 247.960, 91.715],
  ["M9", 247.960, 95.415],
  ["M9", 247.960, 99.115],
  ["M9", 247.960, 102.815],
  ["M9", 252.760, 88.015],
  ["M9", 252.760, 91.715],
  ["M9", 252.760, 95.415],
  ["M9", 252.760, 99.115],
  ["M9", 252.760, 102.815],
  ["M9", 257.560, 88.015],
  ["M9", 257.560, 91.715],
  ["M9", 257.560, 95.415],
  ["M9", 257.560, 99.115],
  ["M9", 257.560, 102.815],
  ["M9", 247.960, 128.015],
  ["M9", 247.960, 131.715],
  ["M9", 247.960, 135.415],
  ["M9", 247.960, 139.115],
  ["M9", 247.960, 142.815],
  ["M9", 252.760, 128.015],
  ["M9", 252.760, 131.715],
  ["M9", 252.760, 135.415],
  ["M9", 252.760, 139.115],
  ["M9", 252.760, 142.815],
  ["M9", 257.560, 128.015],
  ["M9", 257.560, 131.715],
  ["M9", 257.560, 135.415],
  ["M9", 257.560, 139.115],
  ["M9", 257.560, 142.815],
  ["M9", 247.960, 168.015],
  ["M9", 247.960, 171.715],
  ["M9", 247.960, 175.415],
  ["M9", 247.960, 179.115],
  ["M9", 247.960, 182.815],
  ["M9", 252.760, 168.015],
  ["M9", 252.760, 171.715],
  ["M9", 252.760, 175.415],
  ["M9", 252.760, 179.115],
  ["M9", 252.760, 182.815],
  ["M9", 257.560, 168.015],
  ["M9", 257.560, 171.715],
  ["M9", 257.560, 175.415],
  ["M9", 257.560, 179.115],
  ["M9", 257.560, 182.815],
  ["M9", 247.960, 208.015],
  ["M9", 247.960, 211.715],
  ["M9", 247.960, 215.415],
  ["M9", 247.960, 219.115],
  ["M9", 247.960, 222.815],
  ["M9", 252.760, 208.015],
  ["M9", 252.760, 211.715],
  ["M9", 252.760, 215.415],
  ["M9", 252.760, 219.115],
  ["M9", 252.760, 222.815],
  ["M9", 257.560, 208.015],
  ["M9", 257.560, 211.715],
  ["M9", 257.560, 215.415],
  ["M9", 257.560, 219.115],
  ["M9", 257.560, 222.815],
  ["M9", 286.360, 8.015],
  ["M9", 286.360, 11.715],
  ["M9", 286.360, 15.415],
  ["M9", 286.360, 19.115],
  ["M9", 286.360, 22.815],
  ["M9", 291.160, 8.015],
  ["M9", 291.160, 11.715],
  ["M9", 291.160, 15.415],
  ["M9", 291.160, 19.115],
  ["M9", 291.160, 22.815],
  ["M9", 295.960, 8.015],
  ["M9", 295.960, 11.715],
  ["M9", 295.960, 15.415],
  ["M9", 295.960, 19.115],
  ["M9", 295.960, 22.815],
  ["M9", 286.360, 48.015],
  ["M9", 286.360, 51.715],
  ["M9", 286.360, 55.415],
  ["M9", 286.360, 59.115],
  ["M9", 286.360, 62.815],
  ["M9", 291.160, 48.015],
  ["M9", 291.160, 51.715],
  ["M9", 291.160, 55.415],
  ["M9", 291.160, 59.115],
  ["M9", 291.160, 62.815],
  ["M9", 295.960, 48.015],
  ["M9", 295.960, 51.715],
  ["M9", 295.960, 55.415],
  ["M9", 295.960, 59.115],
  ["M9", 295.960, 62.815],
  ["M9", 286.360, 88.015],
  ["M9", 286.360, 91.715],
  ["M9", 286.360, 95.415],
  ["M9", 286.360, 99.115],
  ["M9", 286.360, 102.815],
  ["M9", 291.160, 88.015],
  ["M9", 291.160, 91.715],
  ["M9", 291.160, 95.415],
  ["M9", 291.160, 99.115],
  ["M9", 291.160, 102.815],
  ["M9", 295.960, 88.015],
  ["M9", 295.960, 91.715],
  ["M9", 295.960, 95.415],
  ["M9", 295.960, 99.115],
  ["M9", 295.960, 102.815],
  ["M9", 286.360, 128.015],
  ["M9", 286.360, 131.715],
  ["M9", 286.360, 135.415],
  ["M9", 286.360, 139.115],
  ["M9", 286.360, 142.815],
  ["M9", 291.160, 128.015],
  ["M9", 291.160, 131.715],
  ["M9", 291.160, 135.415],
  ["M9", 291.160, 139.115],
  ["M9", 291.160, 142.815],
  ["M9", 295.960, 128.015],
  ["M9", 295.960, 131.715],
  ["M9", 295.960, 135.415],
  ["M9", 295.960, 139.115],
  ["M9", 295.960, 142.815],
  ["M9", 286.360, 168.015],
  ["M9", 286.360, 171.715],
  ["M9", 286.360, 175.415],
  ["M9", 286.360, 179.115],
  ["M9", 286.360, 182.815],
  ["M9", 291.160, 168.015],
  ["M9", 291.160, 171.715],
  ["M9", 291.160, 175.415],
  ["M9", 291.160, 179.115],
  ["M9", 291.160, 182.815],
  ["M9", 295.960, 168.015],
  ["M9", 295.960, 171.715],
  ["M9", 295.960, 175.415],
  ["M9", 295.960, 179.115],
  ["M9", 295.960, 182.815],
  ["M9", 286.360, 208.015],
  ["M9", 286.360, 211.715],
  ["M9", 286.360, 215.415],
  ["M9", 286.360, 219.115],
  ["M9", 286.360, 222.815],
  ["M9", 291.160, 208.015],
  ["M9", 291.160, 211.715],
  ["M9", 291.160, 215.415],
  ["M9", 291.160, 219.115],
  ["M9", 291.160, 222.815],
  ["M9", 295.960, 208.015],
  ["M9", 295.960, 211.715],
  ["M9", 295.960, 215.415],
  ["M9", 295.960, 219.115],
  ["M9", 295.960, 222.815],
  ["M9", 324.760, 8.015],
  ["M9", 324.760, 11.715],
  ["M9", 324.760, 15.415],
  ["M9", 324.760, 19.115],
  ["M9", 324.760, 22.815],
  ["M9", 329.560, 8.015],
  ["M9", 329.560, 11.715],
  ["M9", 329.560, 15.415],
  ["M9", 329.560, 19.115],
  ["M9", 329.560, 22.815],
  ["M9", 334.360, 8.015],
  ["M9", 334.360, 11.715],
  ["M9", 334.360, 15.415],
  ["M9", 334.360, 19.115],
  ["M9", 334.360, 22.815],
  ["M9", 324.760, 48.015],
  ["M9", 324.760, 51.715],
  ["M9", 324.760, 55.415],
  ["M9", 324.760, 59.115],
  ["M9", 324.760, 62.815],
  ["M9", 329.560, 48.015],
  ["M9", 329.560, 51.715],
  ["M9", 329.560, 55.415],
  ["M9", 329.560, 59.115],
  ["M9", 329.560, 62.815],
  ["M9", 334.360, 48.015],
  ["M9", 334.360, 51.715],
  ["M9", 334.360, 55.415],
  ["M9", 334.360, 59.115],
  ["M9", 334.360, 62.815],
  ["M9", 324.760, 88.015],
  ["M9", 324.760, 91.715],
  ["M9", 324.760, 95.415],
  ["M9", 324.760, 99.115],
  ["M9", 324.760, 102.815],
  ["M9", 329.560, 88.015],
  ["M9", 329.560, 91.715],
  ["M9", 329.560, 95.415],
  ["M9", 329.560, 99.115],
  ["M9", 329.560, 102.815],
  ["M9", 334.360, 88.015],
  ["M9", 334.360, 91.715],
  ["M9", 334.360, 95.415],
  ["M9", 334.360, 99.115],
  ["M9", 334.360, 102.815],
  ["M9", 324.760, 128.015],
  ["M9", 324.760, 131.715],
  ["M9", 324.760, 135.415],
  ["M9", 324.760, 139.115],
  ["M9", 324.760, 142.815],
  ["M9", 329.560, 128.015],
  ["M9", 329.560, 131.715],
  ["M9", 329.560, 135.415],
  ["M9", 329.560, 139.115],
  ["M9", 329.560, 142.815],
  ["M9", 334.360, 128.015],
  ["M9", 334.360, 131.715],
  ["M9", 334.360, 135.415],
  ["M9", 334.360, 139.115],
  ["M9", 334.360, 142.815],
  ["M9", 324.760, 168.015],
  ["M9", 324.760, 171.715],
  ["M9", 324.760, 175.415],
  ["M9", 324.760, 179.115],
  ["M9", 324.760, 182.815],
  ["M9", 329.560, 168.015],
  ["M9", 329.560, 171.715],
  ["M9", 329.560, 175.415],
  ["M9", 329.560, 179.115],
  ["M9", 329.560, 182.815],
  ["M9", 334.360, 168.015],
  ["M9", 334.360, 171.715],
  ["M9", 334.360, 175.415],
  ["M9", 334.360, 179.115],
  ["M9", 334.360, 182.815],
  ["M9", 324.760, 208.015],
  ["M9", 324.760, 211.715],
  ["M9", 324.760, 215.415],
  ["M9", 324.760, 219.115],
  ["M9", 324.760, 222.815],
  ["M9", 329.560, 208.015],
  ["M9", 329.560, 211.715],
  ["M9", 329.560, 215.415],
  ["M9", 329.560, 219.115],
  ["M9", 329.560, 222.815],
  ["M9", 334.360, 208.015],
  ["M9", 334.360, 211.715],
  ["M9", 334.360, 215.415],
  ["M9", 334.360, 219.115],
  ["M9", 334.360, 222.815],
  ["M9", 367.960, 8.015],
  ["M9", 367.960, 11.715],
  ["M9", 367.960, 15.415],
  ["M9", 367.960, 19.115],
  ["M9", 367.960, 22.815],
  ["M9", 372.760, 8.015],
  ["M9", 372.760, 11.715],
  ["M9", 372.760, 15.415],
  ["M9", 372.760, 19.115],
  ["M9", 372.760, 22.815],
  ["M9", 377.560, 8.015],
  ["M9", 377.560, 11.715],
  ["M9", 377.560, 15.415],
  ["M9", 377.560, 19.115],
  ["M9", 377.560, 22.815],
  ["M9", 367.960, 48.015],
  ["M9", 367.960, 51.715],
  ["M9", 367.960, 55.415],
  ["M9", 367.960, 59.115],
  ["M9", 367.960, 62.815],
  ["M9", 372.760, 48.015],
  ["M9", 372.760, 51.715],
  ["M9", 372.760, 55.415],
  ["M9", 372.760, 59.115],
  ["M9", 372.760, 62.815],
  ["M9", 377.560, 48.015],
  ["M9", 377.560, 51.715],
  ["M9", 377.560, 55.415],
  ["M9", 377.560, 59.115],
  ["M9", 377.560, 62.815],
  ["M9", 367.960, 88.015],
  ["M9", 367.960, 91.715],
  ["M9", 367.960, 95.415],
  ["M9", 367.960, 99.115],
  ["M9", 367.960, 102.815],
  ["M9", 372.760, 88.015],
  ["M9", 372.760, 91.715],
  ["M9", 372.760, 95.415],
  ["M9", 372.760, 99.115],
  ["M9", 372.760, 102.815],
  ["M9", 377.560, 88.015],
  ["M9", 377.560, 91.715],
  ["M9", 377.560, 95.415],
  ["M9", 377.560, 99.115],
  ["M9", 377.560, 102.815],
  ["M9", 367.960, 128.015],
  ["M9", 367.960, 131.715],
  ["M9", 367.960, 135.415],
  ["M9", 367.960, 139.115],
  ["M9", 367.960, 142.815],
  ["M9", 372.760, 128.015],
  ["M9", 372.760, 131.715],
  ["M9", 372.760, 135.415],
  ["M9", 372.760, 139.115],
  ["M9", 372.760, 142.815],
  ["M9", 377.560, 128.015],
  ["M9", 377.560, 131.715],
  ["M9", 377.560, 135.415],
  ["M9", 377.560, 139.115],
  ["M9", 377.560, 142.815],
  ["M9", 367.960, 168.015],
  ["M9", 367.960, 171.715],
  ["M9", 367.960, 175.415],
  ["M9", 367.960, 179.115],
  ["M9", 367.960, 182.815],
  ["M9", 372.760, 168.015],
  ["M9", 372.760, 171.715],
  ["M9", 372.760, 175.415],
  ["M9", 372.760, 179.115],
  ["M9", 372.760, 182.815],
  ["M9", 377.560, 168.015],
  ["M9", 377.560, 171.715],
  ["M9", 377.560, 175.415],
  ["M9", 377.560, 179.115],
  ["M9", 377.560, 182.815],
  ["M9", 367.960, 208.015],
  ["M9", 367.960, 211.715],
  ["M9", 367.960, 215.415],
  ["M9", 367.960, 219.115],
  ["M9", 367.960, 222.815],
  ["M9", 372.760, 208.015],
  ["M9", 372.760, 211.715],
  ["M9", 372.760, 215.415],
  ["M9", 372.760, 219.115],
  ["M9", 372.760, 222.815],
  ["M9", 377.560, 208.015],
  ["M9", 377.560, 211.715],
  ["M9", 377.560, 215.415],
  ["M9", 377.560, 219.115],
  ["M9", 377.560, 222.815],
]
# VSS: 60 pads, 900 points
VSS = [
  ["M9", 24.760, 28.015],
  ["M9", 24.760, 31.715],
  ["M9", 24.760, 35.415],
  ["M9", 24.760, 39.115],
  ["M9", 24.760, 42.815],
  ["M9", 29.560, 28.015],
  ["M9", 29.560, 31.715],
  ["M9", 29.560, 35.415],
  ["M9", 29.560, 39.115],
  ["M9", 29.560, 42.815],
  ["M9", 34.360, 28.015],
  ["M9", 34.360, 31.715],
  ["M9", 34.360, 35.415],
  ["M9", 34.360, 39.115],
  ["M9", 34.360, 42.815],
  ["M9", 24.760, 68.015],
  ["M9", 24.760, 71.715],
  ["M9", 24.760, 75.415],
  ["M9", 24.760, 79.115],
  ["M9", 24.760, 82.815],
  ["M9", 29.560, 68.015],
  ["M9", 29.560, 71.715],
  ["M9", 29.560, 75.415],
  ["M9", 29.560, 79.115],
  ["M9", 29.560, 82.815],
  ["M9", 34.360, 68.015],
  ["M9", 34.360, 71.715],
  ["M9", 34.360, 75.415],
  ["M9", 34.360, 79.115],
  ["M9", 34.360, 82.815],
  ["M9", 24.760, 108.015],
  ["M9", 24.760, 111.715],
  ["M9", 24.760, 115.415],
  ["M9", 24.760, 119.115],
  ["M9", 24.760, 122.815],
  ["M9", 29.560, 108.015],
  ["M9", 29.560, 111.715],
  ["M9", 29.560, 115.415],
  ["M9", 29.560, 119.115],
  ["M9", 29.560, 122.815],
  ["M9", 34.360, 108.015],
  ["M9", 34.360, 111.715],
  ["M9", 34.360, 115.415],
  ["M9", 34.360, 119.115],
  ["M9", 34.360, 122.815],
  ["M9", 24.760, 148.015],
  ["M9", 24.760, 151.715],
  ["M9", 24.760, 155.415],
  ["M9", 24.760, 159.115],
  ["M9", 24.760, 162.815],
  ["M9", 29.560, 148.015],
  ["M9", 29.560, 151.715],
  ["M9", 29.560, 155.415],
  ["M9", 29.560, 159.115],
  ["M9", 29.560, 162.815],
  ["M9", 34.360, 148.015],
  ["M9", 34.360, 151.715],
  ["M9", 34.360, 155.415],
  ["M9", 34.360, 159.115],
  ["M9", 34.360, 162.815],
  ["M9", 24.760, 188.015],
  ["M9", 24.760, 191.715],
  ["M9", 24.760, 195.415],
  ["M9", 24.760, 199.115],
  ["M9", 24.760, 202.815],
  ["M9", 29.560, 188.015],
  ["M9", 29.560, 191.715],
  ["M9", 29.560, 195.415],
  ["M9", 29.560, 199.115],
  ["M9", 29.560, 202.815],
  ["M9", 34.360, 188.015],
  ["M9", 34.360, 191.715],
  ["M9", 34.360, 195.415],
  ["M9", 34.360, 199.115],
  ["M9", 34.360, 202.815],
  ["M9", 24.760, 228.015],
  ["M9", 24.760, 231.715],
  ["M9", 24.760, 235.415],
  ["M9", 24.760, 239.115],
  ["M9", 24.760, 242.815],
  ["M9", 29.560, 228.015],
  ["M9", 29.560, 231.715],
  ["M9", 29.560, 235.415],
  ["M9", 29.560, 239.115],
  ["M9", 29.560, 242.815],
  ["M9", 34.360, 228.015],
  ["M9", 34.360, 231.715],
  ["M9", 34.360, 235.415],
  ["M9", 34.360, 239.115],
  ["M9", 34.360, 242.815],
  ["M9", 67.960, 28.015],
  ["M9", 67.960, 31.715],
  ["M9", 67.960, 35.415],
  ["M9", 67.960, 39.115],
  ["M9", 67.960, 42.815],
  ["M9", 72.760, 28.015],
  ["M9", 72.760, 31.715],
  ["M9", 72.760, 35.415],
  ["M9", 72.760, 39.115],
  ["M9", 72.760, 42.815],
  ["M9", 77.560, 28.015],
  ["M9", 77.560, 31.715],
  ["M9", 77.560, 35.415],
  ["M9", 77.560, 39.115],
  ["M9", 77.560, 42.815],
  ["M9", 67.960, 68.015],
  ["M9", 67.960, 71.715],
  ["M9", 67.960, 75.415],
  ["M9", 67.960, 79.115],
  ["M9", 67.960, 82.815],
  ["M9", 72.760, 68.015],
  ["M9", 72.760, 71.715],
  ["M9", 72.760, 75.415],
  ["M9", 72.760, 79.115],
  ["M9", 72.760, 82.815],
  ["M9", 77.560, 68.015],
  ["M9", 77.560, 71.715],
  ["M9", 77.560, 75.415],
  ["M9", 77.560, 79.115],
  ["M9", 77.560, 82.815],
  ["M9", 67.960, 108.015],
  ["M9", 67.960, 111.715],
  ["M9", 67.960, 115.415],
  ["M9", 67.960, 119.115],
  ["M9", 67.960, 122.815],
  ["M9", 72.760, 108.015],
  ["M9", 72.760, 111.715],
  ["M9", 72.760, 115.415],
  ["M9", 72.760, 119.115],
  ["M9", 72.760, 122.815],
  ["M9", 77.560, 108.015],
  ["M9", 77.560, 111.715],
  ["M9", 77.560, 115.415],
  ["M9", 77.560, 119.115],
  ["M9", 77.560, 122.815],
  ["M9", 67.960, 148.015],
  ["M9", 67.960, 151.715],
  ["M9", 67.960, 155.415],
  ["M9", 67.960, 159.115],
  ["M9", 67.960, 162.815],
  ["M9", 72.760, 148.015],
  ["M9", 72.760, 151.715],
  ["M9", 72.760, 155.415],
  ["M9", 72.760, 159.115],
  ["M9", 72.760, 162.815],
  ["M9", 77.560, 148.015],
  ["M9", 77.560, 151.715],
  ["M9", 77.560, 155.415],
  ["M9", 77.560, 159.115],
  ["M9", 77.560, 162.815],
  ["M9", 67.960, 188.015],
  ["M9", 67.960, 191.715],
  ["M9", 67.960, 195.415],
  ["M9", 67.960, 199.115],
  ["M9", 67.960, 202.815],
  ["M9", 72.760, 188.015],
  ["M9", 72.760, 191.715],
  ["M9", 72.760, 195.415],
  ["M9", 72.760, 199.115],
  ["M9", 72.760, 202.815],
  ["M9", 77.560, 188.015],
  ["M9", 77.560, 191.715],
  ["M9", 77.560, 195.415],
  ["M9", 77.560, 199.115],
  ["M9", 77.560, 202.815],
  ["M9", 67.960, 228.015],
  ["M9", 67.960, 231.715],
  ["M9", 67.960, 235.415],
  ["M9", 67.960, 239.115],
  ["M9", 67.960, 242.815],
  ["M9", 72.760, 228.015],
  ["M9", 72.760, 231.715],
  ["M9", 72.760, 235.415],
  ["M9", 72.760, 239.115],
  ["M9", 72.760, 242.815],
  ["M9", 77.560, 228.015],
  ["M9", 77.560, 231.715],
  ["M9", 77.560, 235.415],
  ["M9", 77.560, 239.115],
  ["M9", 77.560, 242.815],
  ["M9", 106.360, 28.015],
  ["M9", 106.360, 31.715],
  ["M9", 106.360, 35.415],
  ["M9", 106.360, 39.115],
  ["M9", 106.360, 42.815],
  ["M9", 111.160, 28.015],
  ["M9", 111.160, 31.715],
  ["M9", 111.160, 35.415],
  ["M9", 111.160, 39.115],
  ["M9", 111.160, 42.815],
  ["M9", 115.960, 28.015],
  ["M9", 115.960, 31.715],
  ["M9", 115.960, 35.415],
  ["M9", 115.960, 39.115],
  ["M9", 115.960, 42.815],
  ["M9", 106.360, 68.015],
  ["M9", 106.360, 71.715],
  ["M9", 106.360, 75.415],
  ["M9", 106.360, 79.115],
  ["M9", 106.360, 82.815],
  ["M9", 111.160, 68.015],
  ["M9", 111.160, 71.715],
  ["M9", 111.160, 75.415],
  ["M9", 111.160, 79.115],
  ["M9", 111.160, 82.815],
  ["M9", 115.960, 68.015],
  ["M9", 115.960, 71.715],
  ["M9", 115.960, 75.415],
  ["M9", 115.960, 79.115],
  ["M9", 115.960, 82.815],
  ["M9", 106.360, 108.015],
  ["M9", 106.360, 111.715],
  ["M9", 106.360, 115.415],
  ["M9", 106.360, 119.115],
  ["M9", 106.360, 122.815],
  ["M9", 111.160, 108.015],
  ["M9", 111.160, 111.715],
  ["M9", 111.160, 115.415],
  ["M9", 111.160, 119.115],
  ["M9", 111.160, 122.815],
  ["M9", 115.960, 108.015],
  ["M9", 115.960, 111.715],
  ["M9", 115.960, 115.415],
  ["M9", 115.960, 119.115],
  ["M9", 115.960, 122.815],
  ["M9", 106.360, 148.015],
  ["M9", 106.360, 151.715],
  ["M9", 106.360, 155.415],
  ["M9", 106.360, 159.115],
  ["M9", 106.360, 162.815],
  ["M9", 111.160, 148.015],
  ["M9", 111.160, 151.715],
  ["M9", 111.160, 155.415],
  ["M9", 111.160, 159.115],
  ["M9", 111.160, 162.815],
  ["M9", 115.960, 148.015],
  ["M9", 115.960, 151.715],
  ["M9", 115.960, 155.415],
  ["M9", 115.960, 159.115],
  ["M9", 115.960, 162.815],
  ["M9", 106.360, 188.015],
  ["M9", 106.360, 191.715],
  ["M9", 106.360, 195.415],
  ["M9", 106.360, 199.115],
  ["M9", 106.360, 202.815],
  ["M9", 111.160, 188.015],
  ["M9", 111.160, 191.715],
  ["M9", 111.160, 195.415],
  ["M9", 111.160, 199.115],
  ["M9", 111.160, 202.815],
  ["M9", 115.960, 188.015],
  ["M9", 115.960, 191.715],
  ["M9", 115.960, 195.415],
  ["M9", 115.960, 199.115],
  ["M9", 115.960, 202.815],
  ["M9", 106.360, 228.015],
  ["M9", 106.360, 231.715],
  ["M9", 106.360, 235.415],
  ["M9", 106.360, 239.115],
  ["M9", 106.360, 242.815],
  ["M9", 111.160, 228.015],
  ["M9", 111.160, 231.715],
  ["M9", 111.160, 235.415],
  ["M9", 111.160, 239.115],
  ["M9", 111.160, 242.815],
  ["M9", 115.960, 228.015],
  ["M9", 115.960, 231.715],
  ["M9", 115.960, 235.415],
  ["M9", 115.960, 239.115],
  ["M9", 115.960, 242.815],
  ["M9", 144.760, 28.015],
  ["M9", 144.760, 31.715],
  ["M9", 144.760, 35.415],
  ["M9", 144.760, 39.115],
  ["M9", 144.760, 42.815],
  ["M9", 149.560, 28.015],
  ["M9", 149.560, 31.715],
  ["M9", 149.560, 35.415],
  ["M9", 149.560, 39.115],
  ["M9", 149.560, 42.815],
  ["M9", 154.360, 28.015],
  ["M9", 154.360, 31.715],
  ["M9", 154.360, 35.415],
  ["M9", 154.360, 39.115],
  ["M9", 154.360, 42.815],
  ["M9", 144.760, 68.015],
  ["M9", 144.760, 71.715],
  ["M9", 144.760, 75.415],
  ["M9", 144.760, 79.115],
  ["M9", 144.760, 82.815],
  ["M9", 149.560, 68.015],
  ["M9", 149.560, 71.715],
  ["M9", 149.560, 75.415],
  ["M9", 149.560, 79.115],
  ["M9", 149.560, 82.815],
  ["M9", 154.360, 68.015],
  ["M9", 154.360, 71.715],
  ["M9", 154.360, 75.415],
  ["M9", 154.360, 79.115],
  ["M9", 154.360, 82.815],
  ["M9", 144.760, 108.015],
  ["M9", 144.760, 111.715],
  ["M9", 144.760, 115.415],
  ["M9", 144.760, 119.115],
  ["M9", 144.760, 122.815],
  ["M9", 149.560, 108.015],
  ["M9", 149.560, 111.715],
  ["M9", 149.560, 115.415],
  ["M9", 149.560, 119.115],
  ["M9", 149.560, 122.815],
  ["M9", 154.360, 108.015],
  ["M9", 154.360, 111.715],
  ["M9", 154.360, 115.415],
  ["M9", 154.360, 119.115],
  ["M9", 154.360, 122.815],
  ["M9", 144.760, 148.015],
  ["M9", 144.760, 151.715],
  ["M9", 144.760, 155.415],
  ["M9", 144.760, 159.115],
  ["M9", 144.760, 162.815],
  ["M9", 149.560, 148.015],
  ["M9", 149.560, 151.715],
  ["M9", 149.560, 155.415],
  ["M9", 149.560, 159.115],
  ["M9", 149.560, 162.815],
  ["M9", 154.360, 148.015],
  ["M9", 154.360, 151.715],
  ["M9", 154.360, 155.415],
  ["M9", 154.360, 159.115],
  ["M9", 154.360, 162.815],
  ["M9", 144.760, 188.015],
  ["M9", 144.760, 191.715],
  ["M9", 144.760, 195.415],
  ["M9", 144.760, 199.115],
  ["M9", 144.760, 202.815],
  ["M9", 149.560, 188.015],
  ["M9", 149.560, 191.715],
  ["M9", 149.560, 195.415],
  ["M9", 149.560, 199.115],
  ["M9", 149.560, 202.815],
  ["M9", 154.360, 188.015],
  ["M9", 154.360, 191.715],
  ["M9", 154.360, 195.415],
  ["M9", 154.360, 199.115],
  ["M9", 154.360, 202.815],
  ["M9", 144.760, 228.015],
  ["M9", 144.760, 231.715],
  ["M9", 144.760, 235.415],
  ["M9", 144.760, 239.115],
  ["M9", 144.760, 242.815],
  ["M9", 149.560, 228.015],
  ["M9", 149.560, 231.715],
  ["M9", 149.560, 235.415],
  ["M9", 149.560, 239.115],
  ["M9", 149.560, 242.815],
  ["M9", 154.360, 228.015],
  ["M9", 154.360, 231.715],
  ["M9", 154.360, 235.415],
  ["M9", 154.360, 239.115],
  ["M9", 154.360, 242.815],
  ["M9", 187.960, 28.015],
  ["M9", 187.960, 31.715],
  ["M9", 187.960, 35.415],
  ["M9", 187.960, 39.115],
  ["M9", 187.960, 42.815],
  ["M9", 192.760, 28.015],
  ["M9", 192.760, 31.715],
  ["M9", 192.760, 35.415],
  ["M9", 192.760, 39.115],
  ["M9", 192.760, 42.815],
  ["M9", 197.560, 28.015],
  ["M9", 197.560, 31.715],
  ["M9", 197.560, 35.415],
  ["M9", 197.560, 39.115],
  ["M9", 197.560, 42.815],
  ["M9", 187.960, 68.015],
  ["M9", 187.960, 71.715],
  ["M9", 187.960, 75.415],
  ["M9", 187.960, 79.115],
  ["M9", 187.960, 82.815],
  ["M9", 192.760, 68.015],
  ["M9", 192.760, 71.715],
  ["M9", 192.760, 75.415],
  ["M9", 192.760, 79.115],
  ["M9", 192.760, 82.815],
  ["M9", 197.560, 68.015],
  ["M9", 197.560, 71.715],
  ["M9", 197.560, 75.415],
  ["M9", 197.560, 79.115],
  ["M9", 197.560, 82.815],
  ["M9", 187.960, 108.015],
  ["M9", 187.960, 111.715],
  ["M9", 187.960, 115.415],
  ["M9", 187.960, 119.115],
  ["M9", 187.960, 122.815],
  ["M9", 192.760, 108.015],
  ["M9", 192.760, 111.715],
  ["M9", 192.760, 115.415],
  ["M9", 192.760, 119.115],
  ["M9", 192.760, 122.815],
  ["M9", 197.560, 108.015],
  ["M9", 197.560, 111.715],
  ["M9", 197.560, 115.415],
  ["M9", 197.560, 119.115],
  ["M9", 197.560, 122.815],
  ["M9", 187.960, 148.015],
  ["M9", 187.960, 151.715],
  ["M9", 187.960, 155.415],
  ["M9", 187.960, 159.115],
  ["M9", 187.960, 162.815],
  ["M9", 192.760, 148.015],
  ["M9", 192.760, 151.715],
  ["M9", 192.760, 155.415],
  ["M9", 192.760, 159.115],
  ["M9", 192.760, 162.815],
  ["M9", 197.560, 148.015],
  ["M9", 197.560, 151.715],
  ["M9", 197.560, 155.415],
  ["M9", 197.560, 159.115],
  ["M9", 197.560, 162.815],
  ["M9", 187.960, 188.015],
  ["M9", 187.960, 191.715],
  ["M9", 187.960, 195.415],
  ["M9", 187.960, 199.115],
  ["M9", 187.960, 202.815],
  ["M9", 192.760, 188.015],
  ["M9", 192.760, 191.715],
  ["M9", 192.760, 195.415],
  ["M9", 192.760, 199.115],
  ["M9", 192.760, 202.815],
  ["M9", 197.560, 188.015],
  ["M9", 197.560, 191.715],
  ["M9", 197.560, 195.415],
  ["M9", 197.560, 199.115],
  ["M9", 197.560, 202.815],
  ["M9", 187.960, 228.015],
  ["M9", 187.960, 231.715],
  ["M9", 187.960, 235.415],
  ["M9", 187.960, 239.115],
  ["M9", 187.960, 242.815],
  ["M9", 192.760, 228.015],
  ["M9", 192.760, 231.715],
  ["M9", 192.760, 235.415],
  ["M9", 192.760, 239.115],
  ["M9", 192.760, 242.815],
  ["M9", 197.560, 228.015],
  ["M9", 197.560, 231.715],
  ["M9", 197.560, 235.415],
  ["M9", 197.560, 239.115],
  ["M9", 197.560, 242.815],
  ["M9", 226.360, 28.015],
  ["M9", 226.360, 31.715],
  ["M9", 226.360, 35.415],
  ["M9", 226.360, 39.115],
  ["M9", 226.360, 42.815],
  ["M9", 231.160, 28.015],
  ["M9", 231.160, 31.715],
  ["M9", 231.160, 35.415],
  ["M9", 231.160, 39.115],
  ["M9", 231.160, 42.815],
  ["M9", 235.960, 28.015],
  ["M9", 235.960, 31.715],
  ["M9", 235.960, 35.415],
  ["M9", 235.960, 39.115],
  ["M9", 235.960, 42.815],
  ["M9", 226.360, 68.015],
  ["M9", 226.360, 71.715],
  ["M9", 226.360, 75.415],
  ["M9", 226.360, 79.115],
  ["M9", 226.360, 82.815],
  ["M9", 231.160, 68.015],
  ["M9", 231.160, 71.715],
  ["M9", 231.160, 75.415],
  ["M9", 231.160, 79.115],
  ["M9", 231.160, 82.815],
  ["M9", 235.960, 68.015],
  ["M9", 235.960, 71.715],
  ["M9", 235.960, 75.415],
  ["M9", 235.960, 79.115],
  ["M9", 235.960, 82.815],
  ["M9", 226.360, 108.015],
  ["M9", 226.360, 111.715],
  ["M9", 226.360, 115.415],
  ["M9", 226.360, 119.115],
  ["M9", 226.360, 122.815],
  ["M9", 231.160, 108.015],
  ["M9", 231.160, 111.715],
  ["M9", 231.160, 115.415],
  ["M9", 231.160, 119.115],
  ["M9", 231.160, 122.815],
  ["M9", 235.960, 108.015],
  ["M9", 235.960, 111.715],
  ["M9", 235.960, 115.415],
  ["M9", 235.960, 119.115],
  ["M9", 235.960, 122.815],
  ["M9", 226.360, 148.015],
  ["M9", 226.360, 151.715],
  ["M9", 226.360, 155.415],
  ["M9", 226.360, 159.115],
  ["M9", 226.360, 162.815],
  ["M9", 231.160, 148.015],
  ["M9", 231.160, 151.715],
  ["M9", 231.160, 155.415],
  ["M9", 231.160, 159.115],
  ["M9", 231.160, 162.815],
  ["M9", 235.960, 148.015],
  ["M9", 235.960, 151.715],
  ["M9", 235.960, 155.415],
  ["M9", 235.960, 159.115],
  ["M9", 235.960, 162.815],
  ["M9", 226.360, 188.015],
  ["M9", 226.360, 191.715],
  ["M9", 226.360, 195.415],
  ["M9", 226.360, 199.115],
  ["M9", 226.360, 202.815],
  ["M9", 231.160, 188.015],
  ["M9", 231.160, 191.715],
  ["M9", 231.160, 195.415],
  ["M9", 231.160, 199.115],
  ["M9", 231.160, 202.815],
  ["M9", 235.960, 188.015],
  ["M9", 235.960, 191.715],
  ["M9", 235.960, 195.415],
  ["M9", 235.960, 199.115],
  ["M9", 235.960, 202.815],
  ["M9", 226.360, 228.015],
  ["M9", 226.360, 231.715],
  ["M9", 226.360, 235.415],
  ["M9", 226.360, 239.115],
  ["M9", 226.360, 242.815],
  ["M9", 231.160, 228.015],
  ["M9", 231.160, 231.715],
  ["M9", 231.160, 235.415],
  ["M9", 231.160, 239.115],
  ["M9", 231.160, 242.815],
  ["M9", 235.960, 228.015],
  ["M9", 235.960, 231.715],
  ["M9", 235.960, 235.415],
  ["M9", 235.960, 239.115],
  ["M9", 235.960, 242.815],
  ["M9", 264.760, 28.015],
  ["M9", 264.760, 31.715],
  ["M9", 264.760, 35.415],
  ["M9", 264.760, 39.115],
  ["M9", 264.760, 42.815],
  ["M9", 269.560, 28.015],
  ["M9", 269.560, 31.715],
  ["M9", 269.560, 35.415],
  ["M9", 269.560, 39.115],
  ["M9", 269.560, 42.815],
  ["M9", 274.360, 28.015],
  ["M9", 274.360, 31.715],
  ["M9", 274.360, 35.415],
  ["M9", 274.360, 39.115],
  ["M9", 274.360, 42.815],
  ["M9", 264.760, 68.015],
  ["M9", 264.760, 71.715],
  ["M9", 264.760, 75.415],
  ["M9", 264.760, 79.115],
  ["M9", 264.760, 82.815],
  ["M9", 269.560, 68.015],
  ["M9", 269.560, 71.715],
  ["M9", 269.560, 75.415],
  ["M9", 269.560, 79.115],
  ["M9", 269.560, 82.815],
  ["M9", 274.360, 68.015],
  ["M9", 274.360, 71.715],
  ["M9", 274.360, 75.415],
  ["M9", 274.360, 79.115],
  ["M9", 274.360, 82.815],
  ["M9", 264.760, 108.015],
  ["M9", 264.760, 111.715],
  ["M9", 264.760, 115.415],
  ["M9", 264.760, 119.115],
  ["M9", 264.760, 122.815],
  ["M9", 269.560, 108.015],
  ["M9", 269.560, 111.715],
  ["M9", 269.560, 115.415],
  ["M9", 269.560, 119.115],
  ["M9", 269.560, 122.815],
  ["M9", 274.360, 108.015],
  ["M9", 274.360, 111.715],
  ["M9", 274.360, 115.415],
  ["M9", 274.360, 119.115],
  ["M9", 274.360, 122.815],
  ["M9", 264.760, 148.015],
  ["M9", 264.760, 151.715],
  ["M9", 264.760, 155.415],
  ["M9", 264.760, 159.115],
  ["M9", 264.760, 162.815],
  ["M9", 269.560, 148.015],
  ["M9", 269.560, 151.715],
  ["M9", 269.560, 155.415],
  ["M9", 269.560, 159.115],
  ["M9", 269.560, 162.815],
  ["M9", 274.360, 148.015],
  ["M9", 274.360, 151.715],
  ["M9", 274.360, 155.415],
  ["M9", 274.360, 159.115],
  ["M9", 274.360, 162.815],
  ["M9", 264.760, 188.015],
  ["M9", 264.760, 191.715],
  ["M9", 264.760, 195.415],
  ["M9", 264.760, 199.115],
  ["M9", 264.760, 202.815],
  ["M9", 269.560, 188.015],
  ["M9", 269.560, 191.715],
  ["M9", 269.560, 195.415],
  ["M9", 269.560, 199.115],
  ["M9", 269.560, 202.815],
  ["M9", 274.360, 188.015],
  ["M9", 274.360, 191.715],
  ["M9", 274.360, 195.415],
  ["M9", 274.360, 199.115],
  ["M9", 274.360, 202.815],
  ["M9", 264.760, 228.015],
  ["M9", 264.760, 231.715],
  ["M9", 264.760, 235.415],
  ["M9", 264.760, 239.115],
  ["M9", 264.760, 242.815],
  ["M9", 269.560, 228.015],
  ["M9", 269.560, 231.715],
  ["M9", 269.560, 235.415],
  ["M9", 269.560, 239.115],
  ["M9", 269.560, 242.815],
  ["M9", 274.360, 228.015],
  ["M9", 274.360, 231.715],
  ["M9", 274.360, 235.415],
  ["M9", 274.360, 239.115],
  ["M9", 274.360, 242.815],
  ["M9", 307.960, 28.015],
  ["M9", 307.960, 31.715],
  ["M9", 307.960, 35.415],
  ["M9", 307.960, 39.115],
  ["M9", 307.960, 42.815],
  ["M9", 312.760, 28.015],
  ["M9", 312.760, 31.715],
  ["M9", 312.760, 35.415],
  ["M9", 312.760, 39.115],
  ["M9", 312.760, 42.815],
  ["M9", 317.560, 28.015],
  ["M9", 317.560, 31.715],
  ["M9", 317.560, 35.415],
  ["M9", 317.560, 39.115],
  ["M9", 317.560, 42.815],
  ["M9", 307.960, 68.015],
  ["M9", 307.960, 71.715],
  ["M9", 307.960, 75.415],
  ["M9", 307.960, 79.115],
  ["M9", 307.960, 82.815],
  ["M9", 312.760, 68.015],
  ["M9", 312.760, 71.715],
  ["M9", 312.760, 75.415],
  ["M9", 312.760, 79.115],
  ["M9", 312.760, 82.815],
  ["M9", 317.560, 68.015],
  ["M9", 317.560, 71.715],
  ["M9", 317.560, 75.415],
  ["M9", 317.560, 79.115],
  ["M9", 317.560, 82.815],
  ["M9", 307.960, 108.015],
  ["M9", 307.960, 111.715],
  ["M9", 307.960, 115.415],
  ["M9", 307.960, 119.115],
  ["M9", 307.960, 122.815],
  ["M9", 312.760, 108.015],
  ["M9", 312.760, 111.715],
  ["M9", 312.760, 115.415],
  ["M9", 312.760, 119.115],
  ["M9", 312.760, 122.815],
  ["M9", 317.560, 108.015],
  ["M9", 317.560, 111.715],
  ["M9", 317.560, 115.415],
  ["M9", 317.560, 119.115],
  ["M9", 317.560, 122.815],
  ["M9", 307.960, 148.015],
  ["M9", 307.960, 151.715],
  ["M9", 307.960, 155.415],
  ["M9", 307.960, 159.115],
  ["M9", 307.960, 162.815],
  ["M9", 312.760, 148.015],
  ["M9", 312.760, 151.715],
  ["M9", 312.760, 155.415],
  ["M9", 312.760, 159.115],
  ["M9", 312.760, 162.815],
  ["M9", 317.560, 148.015],
  ["M9", 317.560, 151.715],
  ["M9", 317.560, 155.415],
  ["M9", 317.560, 159.115],
  ["M9", 317.560, 162.815],
  ["M9", 307.960, 188.015],
  ["M9", 307.960, 191.715],
  ["M9", 307.960, 195.415],
  ["M9", 307.960, 199.115],
  ["M9", 307.960, 202.815],
  ["M9", 312.760, 188.015],
  ["M9", 312.760, 191.715],
  ["M9", 312.760, 195.415],
  ["M9", 312.760, 199.115],
  ["M9", 312.760, 202.815],
  ["M9", 317.560, 188.015],
  ["M9", 317.560, 191.715],
  ["M9", 317.560, 195.415],
  ["M9", 317.560, 199.115],
  ["M9", 317.560, 202.815],
  ["M9", 307.960, 228.015],
  ["M9", 307.960, 231.715],
  ["M9", 307.960, 235.415],
  ["M9", 307.960, 239.115],
  ["M9", 307.960, 242.815],
  ["M9", 312.760, 228.015],
  ["M9", 312.760, 231.715],
  ["M9", 312.760, 235.415],
  ["M9", 312.760, 239.115],
  ["M9", 312.760, 242.815],
  ["M9", 317.560, 228.015],
  ["M9", 317.560, 231.715],
  ["M9", 317.560, 235.415],
  ["M9", 317.560, 239.115],
  ["M9", 317.560, 242.815],
  ["M9", 346.360, 28.015],
  ["M9", 346.360, 31.715],
  ["M9", 346.360, 35.415],
  ["M9", 346.360, 39.115],
  ["M9", 346.360, 42.815],
  ["M9", 351.160, 28.015],
  ["M9", 351.160, 31.715],
  ["M9", 351.160, 35.415],
  ["M9", 351.160, 39.115],
  ["M9", 351.160, 42.815],
  ["M9", 355.960, 28.015],
  ["M9", 355.960, 31.715],
  ["M9", 355.960, 35.415],
  ["M9", 355.960, 39.115],
  ["M9", 355.960, 42.815],
  ["M9", 346.360, 68.015],
  ["M9", 346.360, 71.715],
  ["M9", 346.360, 75.415],
  ["M9", 346.360, 79.115],
  ["M9", 346.360, 82.815],
  ["M9", 351.160, 68.015],
  ["M9", 351.160, 71.715],
  ["M9", 351.160, 75.415],
  ["M9", 351.160, 79.115],
  ["M9", 351.160, 82.815],
  ["M9", 355.960, 68.015],
  ["M9", 355.960, 71.715],
  ["M9", 355.960, 75.415],
  ["M9", 355.960, 79.115],
  ["M9", 355.960, 82.815],
  ["M9", 346.360, 108.015],
  ["M9", 346.360, 111.715],
  ["M9", 346.360, 115.415],
  ["M9", 346.360, 119.115],
  ["M9", 346.360, 122.815],
  ["M9", 351.160, 108.015],
  ["M9", 351.160, 111.715],
  ["M9", 351.160, 115.415],
  ["M9", 351.160, 119.115],
  ["M9", 351.160, 122.815],
  ["M9", 355.960, 108.015],
  ["M9", 355.960, 111.715],
  ["M9", 355.960, 115.415],
  ["M9", 355.960, 119.115],
  ["M9", 355.960, 122.815],
  ["M9", 346.360, 148.015],
  ["M9", 346.360, 151.715],
  ["M9", 346.360, 155.415],
  ["M9", 346.360, 159.115],
  ["M9", 346.360, 162.815],
  ["M9", 351.160, 148.015],
  ["M9", 351.160, 151.715],
  ["M9", 351.160, 155.415],
  ["M9", 351.160, 159.115],
  ["M9", 351.160, 162.815],
  ["M9", 355.960, 148.015],
  ["M9", 355.960, 151.715],
  ["M9", 355.960, 155.415],
  ["M9", 355.960, 159.115],
  ["M9", 355.960, 162.815],
  ["M9", 346.360, 188.015],
  ["M9", 346.360, 191.715],
  ["M9", 346.360, 195.415],
  ["M9", 346.360, 199.115],
  ["M9", 346.360, 202.815],
  ["M9", 351.160, 188.015],
  ["M9", 351.160, 191.715],
  ["M9", 351.160, 195.415],
  ["M9", 351.160, 199.115],
  ["M9", 351.160, 202.815],
  ["M9", 355.960, 188.015],
  ["M9", 355.960, 191.715],
  ["M9", 355.960, 195.415],
  ["M9", 355.960, 199.115],
  ["M9", 355.960, 202.815],
  ["M9", 346.360, 228.015],
  ["M9", 346.360, 231.715],
  ["M9", 346.360, 235.415],
  ["M9", 346.360, 239.115],
  ["M9", 346.360, 242.815],
  ["M9", 351.160, 228.015],
  ["M9", 351.160, 231.715],
  ["M9", 351.160, 235.415],
  ["M9", 351.160, 239.115],
  ["M9", 351.160, 242.815],
  ["M9", 355.960, 228.015],
  ["M9", 355.960, 231.715],
  ["M9", 355.960, 235.415],
  ["M9", 355.960, 239.115],
  ["M9", 355.960, 242.815],
  ["M9", 384.760, 28.015],
  ["M9", 384.760, 31.715],
  ["M9", 384.760, 35.415],
  ["M9", 384.760, 39.115],
  ["M9", 384.760, 42.815],
  ["M9", 389.560, 28.015],
  ["M9", 389.560, 31.715],
  ["M9", 389.560, 35.415],
  ["M9", 389.560, 39.115],
  ["M9", 389.560, 42.815],
  ["M9", 394.360, 28.015],
  ["M9", 394.360, 31.715],
  ["M9", 394.360, 35.415],
  ["M9", 394.360, 39.115],
  ["M9", 394.360, 42.815],
  ["M9", 384.760, 68.015],
  ["M9", 384.760, 71.715],
  ["M9", 384.760, 75.415],
  ["M9", 384.760, 79.115],
  ["M9", 384.760, 82.815],
  ["M9", 389.560, 68.015],
  ["M9", 389.560, 71.715],
  ["M9", 389.560, 75.415],
  ["M9", 389.560, 79.115],
  ["M9", 389.560, 82.815],
  ["M9", 394.360, 68.015],
  ["M9", 394.360, 71.715],
  ["M9", 394.360, 75.415],
  ["M9", 394.360, 79.115],
  ["M9", 394.360, 82.815],
  ["M9", 384.760, 108.015],
  ["M9", 384.760, 111.715],
  ["M9", 384.760, 115.415],
  ["M9", 384.760, 119.115],
  ["M9", 384.760, 122.815],
  ["M9", 389.560, 108.015],
  ["M9", 389.560, 111.715],
  ["M9", 389.560, 115.415],
  ["M9", 389.560, 119.115],
  ["M9", 389.560, 122.815],
  ["M9", 394.360, 108.015],
  ["M9", 394.360, 111.715],
  ["M9", 394.360, 115.415],
  ["M9", 394.360, 119.115],
  ["M9", 394.360, 122.815],
  ["M9", 384.760, 148.015],
  ["M9", 384.760, 151.715],
  ["M9", 384.760, 155.415],
  ["M9", 384.760, 159.115],
  ["M9", 384.760, 162.815],
  ["M9", 389.560, 148.015],
  ["M9", 389.560, 151.715],
  ["M9", 389.560, 155.415],
  ["M9", 389.560, 159.115],
  ["M9", 389.560, 162.815],
  ["M9", 394.360, 148.015],
  ["M9", 394.360, 151.715],
  ["M9", 394.360, 155.415],
  ["M9", 394.360, 159.115],
  ["M9", 394.360, 162.815],
  ["M9", 384.760, 188.015],
  ["M9", 384.760, 191.715],
  ["M9", 384.760, 195.415],
  ["M9", 384.760, 199.115],
  ["M9", 384.760, 202.815],
  ["M9", 389.560, 188.015],
  ["M9", 389.560, 191.715],
  ["M9", 389.560, 195.415],
  ["M9", 389.560, 199.115],
  ["M9", 389.560, 202.815],
  ["M9", 394.360, 188.015],
  ["M9", 394.360, 191.715],
  ["M9", 394.360, 195.415],
  ["M9", 394.360, 199.115],
  ["M9", 394.360, 202.815],
  ["M9", 384.760, 228.015],
  ["M9", 384.760, 231.715],
  ["M9", 384.760, 235.415],
  ["M9", 384.760, 239.115],
  ["M9", 384.760, 242.815],
  ["M9", 389.560, 228.015],
  ["M9", 389.560, 231.715],
  ["M9", 389.560, 235.415],
  ["M9", 389.560, 239.115],
  ["M9", 389.560, 242.815],
  ["M9", 394.360, 228.015],
  ["M9", 394.360, 231.715],
  ["M9", 394.360, 235.415],
  ["M9", 394.360, 239.115],
  ["M9", 394.360, 242.815],
]
