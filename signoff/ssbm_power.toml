# ============================================================================
# ssbm_power.toml : supply feed points under the bump pads
# ============================================================================

[power]
sources.VDD = [
  ["M9", 24.160, 10.910],
  ["M9", 24.160, 17.910],
  ["M9", 24.160, 24.910],
  ["M9", 16.160, 10.910],
  ["M9", 16.160, 17.910],
  ["M9", 16.160, 24.910],
  ["M9", 24.160, 60.910],
  ["M9", 24.160, 67.910],
  ["M9", 24.160, 74.910],
  ["M9", 16.160, 60.910],
  ["M9", 16.160, 67.910],
  ["M9", 16.160, 74.910],
  ["M9", 24.160, 110.910],
  ["M9", 24.160, 117.910],
  ["M9", 24.160, 124.910],
  ["M9", 16.160, 110.910],
  ["M9", 16.160, 117.910],
  ["M9", 16.160, 124.910],
  ["M9", 24.160, 160.910],
  ["M9", 24.160, 167.910],
  ["M9", 24.160, 174.910],
  ["M9", 16.160, 160.910],
  ["M9", 16.160, 167.910],
  ["M9", 16.160, 174.910],
  ["M9", 24.160, 210.910],
  ["M9", 24.160, 217.910],
  ["M9", 24.160, 224.910],
  ["M9", 16.160, 210.910],
  ["M9", 16.160, 217.910],
  ["M9", 16.160, 224.910],
  ["M9", 72.160, 10.910],
  ["M9", 72.160, 17.910],
  ["M9", 72.160, 24.910],
  ["M9", 64.160, 10.910],
  ["M9", 64.160, 17.910],
  ["M9", 64.160, 24.910],
  ["M9", 72.160, 60.910],
  ["M9", 72.160, 67.910],
  ["M9", 72.160, 74.910],
  ["M9", 64.160, 60.910],
  ["M9", 64.160, 67.910],
  ["M9", 64.160, 74.910],
  ["M9", 72.160, 110.910],
  ["M9", 72.160, 117.910],
  ["M9", 72.160, 124.910],
  ["M9", 64.160, 110.910],
  ["M9", 64.160, 117.910],
  ["M9", 64.160, 124.910],
  ["M9", 72.160, 160.910],
  ["M9", 72.160, 167.910],
  ["M9", 72.160, 174.910],
  ["M9", 64.160, 160.910],
  ["M9", 64.160, 167.910],
  ["M9", 64.160, 174.910],
  ["M9", 72.160, 210.910],
  ["M9", 72.160, 217.910],
  ["M9", 72.160, 224.910],
  ["M9", 64.160, 210.910],
  ["M9", 64.160, 217.910],
  ["M9", 64.160, 224.910],
  ["M9", 120.160, 10.910],
  ["M9", 120.160, 17.910],
  ["M9", 120.160, 24.910],
  ["M9", 112.160, 10.910],
  ["M9", 112.160, 17.910],
  ["M9", 112.160, 24.910],
  ["M9", 120.160, 60.910],
  ["M9", 120.160, 67.910],
  ["M9", 120.160, 74.910],
  ["M9", 112.160, 60.910],
  ["M9", 112.160, 67.910],
  ["M9", 112.160, 74.910],
  ["M9", 120.160, 110.910],
  ["M9", 120.160, 117.910],
  ["M9", 120.160, 124.910],
  ["M9", 112.160, 110.910],
  ["M9", 112.160, 117.910],
  ["M9", 112.160, 124.910],
  ["M9", 120.160, 160.910],
  ["M9", 120.160, 167.910],
  ["M9", 120.160, 174.910],
  ["M9", 112.160, 160.910],
  ["M9", 112.160, 167.910],
  ["M9", 112.160, 174.910],
  ["M9", 120.160, 210.910],
  ["M9", 120.160, 217.910],
  ["M9", 120.160, 224.910],
  ["M9", 112.160, 210.910],
  ["M9", 112.160, 217.910],
  ["M9", 112.160, 224.910],
  ["M9", 176.160, 10.910],
  ["M9", 176.160, 17.910],
  ["M9", 176.160, 24.910],
  ["M9", 168.160, 10.910],
  ["M9", 168.160, 17.910],
  ["M9", 168.160, 24.910],
  ["M9", 176.160, 60.910],
  ["M9", 176.160, 67.910],
  ["M9", 176.160, 74.910],
  ["M9", 168.160, 60.910],
  ["M9", 168.160, 67.910],
  ["M9", 168.160, 74.910],
  ["M9", 176.160, 110.910],
  ["M9", 176.160, 117.910],
  ["M9", 176.160, 124.910],
  ["M9", 168.160, 110.910],
  ["M9", 168.160, 117.910],
  ["M9", 168.160, 124.910],
  ["M9", 176.160, 160.910],
  ["M9", 176.160, 167.910],
  ["M9", 176.160, 174.910],
  ["M9", 168.160, 160.910],
  ["M9", 168.160, 167.910],
  ["M9", 168.160, 174.910],
  ["M9", 176.160, 210.910],
  ["M9", 176.160, 217.910],
  ["M9", 176.160, 224.910],
  ["M9", 168.160, 210.910],
  ["M9", 168.160, 217.910],
  ["M9", 168.160, 224.910]
]
sources.VSS = [
  ["M9", 52.160, 35.910],
  ["M9", 52.160, 42.910],
  ["M9", 52.160, 49.910],
  ["M9", 44.160, 35.910],
  ["M9", 44.160, 42.910],
  ["M9", 44.160, 49.910],
  ["M9", 52.160, 85.910],
  ["M9", 52.160, 92.910],
  ["M9", 52.160, 99.910],
  ["M9", 44.160, 85.910],
  ["M9", 44.160, 92.910],
  ["M9", 44.160, 99.910],
  ["M9", 52.160, 135.910],
  ["M9", 52.160, 142.910],
  ["M9", 52.160, 149.910],
  ["M9", 44.160, 135.910],
  ["M9", 44.160, 142.910],
  ["M9", 44.160, 149.910],
  ["M9", 52.160, 185.910],
  ["M9", 52.160, 192.910],
  ["M9", 52.160, 199.910],
  ["M9", 44.160, 185.910],
  ["M9", 44.160, 192.910],
  ["M9", 44.160, 199.910],
  ["M9", 52.160, 235.910],
  ["M9", 52.160, 242.910],
  ["M9", 52.160, 249.910],
  ["M9", 44.160, 235.910],
  ["M9", 44.160, 242.910],
  ["M9", 44.160, 249.910],
  ["M9", 100.160, 35.910],
  ["M9", 100.160, 42.910],
  ["M9", 100.160, 49.910],
  ["M9", 92.160, 35.910],
  ["M9", 92.160, 42.910],
  ["M9", 92.160, 49.910],
  ["M9", 100.160, 85.910],
  ["M9", 100.160, 92.910],
  ["M9", 100.160, 99.910],
  ["M9", 92.160, 85.910],
  ["M9", 92.160, 92.910],
  ["M9", 92.160, 99.910],
  ["M9", 100.160, 135.910],
  ["M9", 100.160, 142.910],
  ["M9", 100.160, 149.910],
  ["M9", 92.160, 135.910],
  ["M9", 92.160, 142.910],
  ["M9", 92.160, 149.910],
  ["M9", 100.160, 185.910],
  ["M9", 100.160, 192.910],
  ["M9", 100.160, 199.910],
  ["M9", 92.160, 185.910],
  ["M9", 92.160, 192.910],
  ["M9", 92.160, 199.910],
  ["M9", 100.160, 235.910],
  ["M9", 100.160, 242.910],
  ["M9", 100.160, 249.910],
  ["M9", 92.160, 235.910],
  ["M9", 92.160, 242.910],
  ["M9", 92.160, 249.910],
  ["M9", 148.160, 35.910],
  ["M9", 148.160, 42.910],
  ["M9", 148.160, 49.910],
  ["M9", 140.160, 35.910],
  ["M9", 140.160, 42.910],
  ["M9", 140.160, 49.910],
  ["M9", 148.160, 85.910],
  ["M9", 148.160, 92.910],
  ["M9", 148.160, 99.910],
  ["M9", 140.160, 85.910],
  ["M9", 140.160, 92.910],
  ["M9", 140.160, 99.910],
  ["M9", 148.160, 135.910],
  ["M9", 148.160, 142.910],
  ["M9", 148.160, 149.910],
  ["M9", 140.160, 135.910],
  ["M9", 140.160, 142.910],
  ["M9", 140.160, 149.910],
  ["M9", 148.160, 185.910],
  ["M9", 148.160, 192.910],
  ["M9", 148.160, 199.910],
  ["M9", 140.160, 185.910],
  ["M9", 140.160, 192.910],
  ["M9", 140.160, 199.910],
  ["M9", 148.160, 235.910],
  ["M9", 148.160, 242.910],
  ["M9", 148.160, 249.910],
  ["M9", 140.160, 235.910],
  ["M9", 140.160, 242.910],
  ["M9", 140.160, 249.910],
  ["M9", 196.160, 35.910],
  ["M9", 196.160, 42.910],
  ["M9", 196.160, 49.910],
  ["M9", 188.160, 35.910],
  ["M9", 188.160, 42.910],
  ["M9", 188.160, 49.910],
  ["M9", 196.160, 85.910],
  ["M9", 196.160, 92.910],
  ["M9", 196.160, 99.910],
  ["M9", 188.160, 85.910],
  ["M9", 188.160, 92.910],
  ["M9", 188.160, 99.910],
  ["M9", 196.160, 135.910],
  ["M9", 196.160, 142.910],
  ["M9", 196.160, 149.910],
  ["M9", 188.160, 135.910],
  ["M9", 188.160, 142.910],
  ["M9", 188.160, 149.910],
  ["M9", 196.160, 185.910],
  ["M9", 196.160, 192.910],
  ["M9", 196.160, 199.910],
  ["M9", 188.160, 185.910],
  ["M9", 188.160, 192.910],
  ["M9", 188.160, 199.910],
  ["M9", 196.160, 235.910],
  ["M9", 196.160, 242.910],
  ["M9", 196.160, 249.910],
  ["M9", 188.160, 235.910],
  ["M9", 188.160, 242.910],
  ["M9", 188.160, 249.910]
]
