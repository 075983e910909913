# ============================================================================
# ssbm_power.toml : supply feed points under the bump pads
# ============================================================================

[power]
sources.VDD = [
  ["M9", 37.160, 35.910],
  ["M9", 37.160, 42.910],
  ["M9", 37.160, 49.910],
  ["M9", 31.160, 35.910],
  ["M9", 31.160, 42.910],
  ["M9", 31.160, 49.910],
  ["M9", 25.160, 35.910],
  ["M9", 25.160, 42.910],
  ["M9", 25.160, 49.910],
  ["M9", 37.160, 85.910],
  ["M9", 37.160, 92.910],
  ["M9", 37.160, 99.910],
  ["M9", 31.160, 85.910],
  ["M9", 31.160, 92.910],
  ["M9", 31.160, 99.910],
  ["M9", 25.160, 85.910],
  ["M9", 25.160, 92.910],
  ["M9", 25.160, 99.910],
  ["M9", 37.160, 135.910],
  ["M9", 37.160, 142.910],
  ["M9", 37.160, 149.910],
  ["M9", 31.160, 135.910],
  ["M9", 31.160, 142.910],
  ["M9", 31.160, 149.910],
  ["M9", 25.160, 135.910],
  ["M9", 25.160, 142.910],
  ["M9", 25.160, 149.910],
  ["M9", 37.160, 185.910],
  ["M9", 37.160, 192.910],
  ["M9", 37.160, 199.910],
  ["M9", 31.160, 185.910],
  ["M9", 31.160, 192.910],
  ["M9", 31.160, 199.910],
  ["M9", 25.160, 185.910],
  ["M9", 25.160, 192.910],
  ["M9", 25.160, 199.910],
  ["M9", 37.160, 235.910],
  ["M9", 37.160, 242.910],
  ["M9", 37.160, 249.910],
  ["M9", 31.160, 235.910],
  ["M9", 31.160, 242.910],
  ["M9", 31.160, 249.910],
  ["M9", 25.160, 235.910],
  ["M9", 25.160, 242.910],
  ["M9", 25.160, 249.910],
  ["M9", 85.160, 35.910],
  ["M9", 85.160, 42.910],
  ["M9", 85.160, 49.910],
  ["M9", 79.160, 35.910],
  ["M9", 79.160, 42.910],
  ["M9", 79.160, 49.910],
  ["M9", 85.160, 85.910],
  ["M9", 85.160, 92.910],
  ["M9", 85.160, 99.910],
  ["M9", 79.160, 85.910],
  ["M9", 79.160, 92.910],
  ["M9", 79.160, 99.910],
  ["M9", 85.160, 135.910],
  ["M9", 85.160, 142.910],
  ["M9", 85.160, 149.910],
  ["M9", 79.160, 135.910],
  ["M9", 79.160, 142.910],
  ["M9", 79.160, 149.910],
  ["M9", 85.160, 185.910],
  ["M9", 85.160, 192.910],
  ["M9", 85.160, 199.910],
  ["M9", 79.160, 185.910],
  ["M9", 79.160, 192.910],
  ["M9", 79.160, 199.910],
  ["M9", 85.160, 235.910],
  ["M9", 85.160, 242.910],
  ["M9", 85.160, 249.910],
  ["M9", 79.160, 235.910],
  ["M9", 79.160, 242.910],
  ["M9", 79.160, 249.910],
  ["M9", 139.160, 35.910],
  ["M9", 139.160, 42.910],
  ["M9", 139.160, 49.910],
  ["M9", 133.160, 35.910],
  ["M9", 133.160, 42.910],
  ["M9", 133.160, 49.910],
  ["M9", 127.160, 35.910],
  ["M9", 127.160, 42.910],
  ["M9", 127.160, 49.910],
  ["M9", 139.160, 85.910],
  ["M9", 139.160, 92.910],
  ["M9", 139.160, 99.910],
  ["M9", 133.160, 85.910],
  ["M9", 133.160, 92.910],
  ["M9", 133.160, 99.910],
  ["M9", 127.160, 85.910],
  ["M9", 127.160, 92.910],
  ["M9", 127.160, 99.910],
  ["M9", 139.160, 135.910],
  ["M9", 139.160, 142.910],
  ["M9", 139.160, 149.910],
  ["M9", 133.160, 135.910],
  ["M9", 133.160, 142.910],
  ["M9", 133.160, 149.910],
  ["M9", 127.160, 135.910],
  ["M9", 127.160, 142.910],
  ["M9", 127.160, 149.910],
  ["M9", 139.160, 185.910],
  ["M9", 139.160, 192.910],
  ["M9", 139.160, 199.910],
  ["M9", 133.160, 185.910],
  ["M9", 133.160, 192.910],
  ["M9", 133.160, 199.910],
  ["M9", 127.160, 185.910],
  ["M9", 127.160, 192.910],
  ["M9", 127.160, 199.910],
  ["M9", 139.160, 235.910],
  ["M9", 139.160, 242.910],
  ["M9", 139.160, 249.910],
  ["M9", 133.160, 235.910],
  ["M9", 133.160, 242.910],
  ["M9", 133.160, 249.910],
  ["M9", 127.160, 235.910],
  ["M9", 127.160, 242.910],
  ["M9", 127.160, 249.910],
  ["M9", 187.160, 35.910],
  ["M9", 187.160, 42.910],
  ["M9", 187.160, 49.910],
  ["M9", 181.160, 35.910],
  ["M9", 181.160, 42.910],
  ["M9", 181.160, 49.910],
  ["M9", 175.160, 35.910],
  ["M9", 175.160, 42.910],
  ["M9", 175.160, 49.910],
  ["M9", 187.160, 85.910],
  ["M9", 187.160, 92.910],
  ["M9", 187.160, 99.910],
  ["M9", 181.160, 85.910],
  ["M9", 181.160, 92.910],
  ["M9", 181.160, 99.910],
  ["M9", 175.160, 85.910],
  ["M9", 175.160, 92.910],
  ["M9", 175.160, 99.910],
  ["M9", 187.160, 135.910],
  ["M9", 187.160, 142.910],
  ["M9", 187.160, 149.910],
  ["M9", 181.160, 135.910],
  ["M9", 181.160, 142.910],
  ["M9", 181.160, 149.910],
  ["M9", 175.160, 135.910],
  ["M9", 175.160, 142.910],
  ["M9", 175.160, 149.910],
  ["M9", 187.160, 185.910],
  ["M9", 187.160, 192.910],
  ["M9", 187.160, 199.910],
  ["M9", 181.160, 185.910],
  ["M9", 181.160, 192.910],
  ["M9", 181.160, 199.910],
  ["M9", 175.160, 185.910],
  ["M9", 175.160, 192.910],
  ["M9", 175.160, 199.910],
  ["M9", 187.160, 235.910],
  ["M9", 187.160, 242.910],
  ["M9", 187.160, 249.910],
  ["M9", 181.160, 235.910],
  ["M9", 181.160, 242.910],
  ["M9", 181.160, 249.910],
  ["M9", 175.160, 235.910],
  ["M9", 175.160, 242.910],
  ["M9", 175.160, 249.910]
]
sources.VSS = [
  ["M9", 40.160, 10.910],
  ["M9", 40.160, 17.910],
  ["M9", 40.160, 24.910],
  ["M9", 34.160, 10.910],
  ["M9", 34.160, 17.910],
  ["M9", 34.160, 24.910],
  ["M9", 28.160, 10.910],
  ["M9", 28.160, 17.910],
  ["M9", 28.160, 24.910],
  ["M9", 40.160, 60.910],
  ["M9", 40.160, 67.910],
  ["M9", 40.160, 74.910],
  ["M9", 34.160, 60.910],
  ["M9", 34.160, 67.910],
  ["M9", 34.160, 74.910],
  ["M9", 28.160, 60.910],
  ["M9", 28.160, 67.910],
  ["M9", 28.160, 74.910],
  ["M9", 40.160, 110.910],
  ["M9", 40.160, 117.910],
  ["M9", 40.160, 124.910],
  ["M9", 34.160, 110.910],
  ["M9", 34.160, 117.910],
  ["M9", 34.160, 124.910],
  ["M9", 28.160, 110.910],
  ["M9", 28.160, 117.910],
  ["M9", 28.160, 124.910],
  ["M9", 40.160, 160.910],
  ["M9", 40.160, 167.910],
  ["M9", 40.160, 174.910],
  ["M9", 34.160, 160.910],
  ["M9", 34.160, 167.910],
  ["M9", 34.160, 174.910],
  ["M9", 28.160, 160.910],
  ["M9", 28.160, 167.910],
  ["M9", 28.160, 174.910],
  ["M9", 40.160, 210.910],
  ["M9", 40.160, 217.910],
  ["M9", 40.160, 224.910],
  ["M9", 34.160, 210.910],
  ["M9", 34.160, 217.910],
  ["M9", 34.160, 224.910],
  ["M9", 28.160, 210.910],
  ["M9", 28.160, 217.910],
  ["M9", 28.160, 224.910],
  ["M9", 88.160, 10.910],
  ["M9", 88.160, 17.910],
  ["M9", 88.160, 24.910],
  ["M9", 82.160, 10.910],
  ["M9", 82.160, 17.910],
  ["M9", 82.160, 24.910],
  ["M9", 76.160, 10.910],
  ["M9", 76.160, 17.910],
  ["M9", 76.160, 24.910],
  ["M9", 88.160, 60.910],
  ["M9", 88.160, 67.910],
  ["M9", 88.160, 74.910],
  ["M9", 82.160, 60.910],
  ["M9", 82.160, 67.910],
  ["M9", 82.160, 74.910],
  ["M9", 76.160, 60.910],
  ["M9", 76.160, 67.910],
  ["M9", 76.160, 74.910],
  ["M9", 88.160, 110.910],
  ["M9", 88.160, 117.910],
  ["M9", 88.160, 124.910],
  ["M9", 82.160, 110.910],
  ["M9", 82.160, 117.910],
  ["M9", 82.160, 124.910],
  ["M9", 76.160, 110.910],
  ["M9", 76.160, 117.910],
  ["M9", 76.160, 124.910],
  ["M9", 88.160, 160.910],
  ["M9", 88.160, 167.910],
  ["M9", 88.160, 174.910],
  ["M9", 82.160, 160.910],
  ["M9", 82.160, 167.910],
  ["M9", 82.160, 174.910],
  ["M9", 76.160, 160.910],
  ["M9", 76.160, 167.910],
  ["M9", 76.160, 174.910],
  ["M9", 88.160, 210.910],
  ["M9", 88.160, 217.910],
  ["M9", 88.160, 224.910],
  ["M9", 82.160, 210.910],
  ["M9", 82.160, 217.910],
  ["M9", 82.160, 224.910],
  ["M9", 76.160, 210.910],
  ["M9", 76.160, 217.910],
  ["M9", 76.160, 224.910],
  ["M9", 136.160, 10.910],
  ["M9", 136.160, 17.910],
  ["M9", 136.160, 24.910],
  ["M9", 130.160, 10.910],
  ["M9", 130.160, 17.910],
  ["M9", 130.160, 24.910],
  ["M9", 136.160, 60.910],
  ["M9", 136.160, 67.910],
  ["M9", 136.160, 74.910],
  ["M9", 130.160, 60.910],
  ["M9", 130.160, 67.910],
  ["M9", 130.160, 74.910],
  ["M9", 136.160, 110.910],
  ["M9", 136.160, 117.910],
  ["M9", 136.160, 124.910],
  ["M9", 130.160, 110.910],
  ["M9", 130.160, 117.910],
  ["M9", 130.160, 124.910],
  ["M9", 136.160, 160.910],
  ["M9", 136.160, 167.910],
  ["M9", 136.160, 174.910],
  ["M9", 130.160, 160.910],
  ["M9", 130.160, 167.910],
  ["M9", 130.160, 174.910],
  ["M9", 136.160, 210.910],
  ["M9", 136.160, 217.910],
  ["M9", 136.160, 224.910],
  ["M9", 130.160, 210.910],
  ["M9", 130.160, 217.910],
  ["M9", 130.160, 224.910],
  ["M9", 190.160, 10.910],
  ["M9", 190.160, 17.910],
  ["M9", 190.160, 24.910],
  ["M9", 184.160, 10.910],
  ["M9", 184.160, 17.910],
  ["M9", 184.160, 24.910],
  ["M9", 178.160, 10.910],
  ["M9", 178.160, 17.910],
  ["M9", 178.160, 24.910],
  ["M9", 190.160, 60.910],
  ["M9", 190.160, 67.910],
  ["M9", 190.160, 74.910],
  ["M9", 184.160, 60.910],
  ["M9", 184.160, 67.910],
  ["M9", 184.160, 74.910],
  ["M9", 178.160, 60.910],
  ["M9", 178.160, 67.910],
  ["M9", 178.160, 74.910],
  ["M9", 190.160, 110.910],
  ["M9", 190.160, 117.910],
  ["M9", 190.160, 124.910],
  ["M9", 184.160, 110.910],
  ["M9", 184.160, 117.910],
  ["M9", 184.160, 124.910],
  ["M9", 178.160, 110.910],
  ["M9", 178.160, 117.910],
  ["M9", 178.160, 124.910],
  ["M9", 190.160, 160.910],
  ["M9", 190.160, 167.910],
  ["M9", 190.160, 174.910],
  ["M9", 184.160, 160.910],
  ["M9", 184.160, 167.910],
  ["M9", 184.160, 174.910],
  ["M9", 178.160, 160.910],
  ["M9", 178.160, 167.910],
  ["M9", 178.160, 174.910],
  ["M9", 190.160, 210.910],
  ["M9", 190.160, 217.910],
  ["M9", 190.160, 224.910],
  ["M9", 184.160, 210.910],
  ["M9", 184.160, 217.910],
  ["M9", 184.160, 224.910],
  ["M9", 178.160, 210.910],
  ["M9", 178.160, 217.910],
  ["M9", 178.160, 224.910]
]
