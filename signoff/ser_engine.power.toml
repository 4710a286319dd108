# Supply landings of the cluster's M7 straps on the engine's M6 straps
# Written by flow/power_sources.tcl from the engine's grid and the cluster's settings.
[power]
sources.VDD = [
  ["M6", 8.661, 1.693],
  ["M6", 8.661, 7.093],
  ["M6", 8.661, 12.493],
  ["M6", 8.661, 17.893],
  ["M6", 8.661, 23.293],
  ["M6", 8.661, 28.693],
  ["M6", 8.661, 34.093],
  ["M6", 8.661, 39.493],
  ["M6", 8.661, 44.893],
  ["M6", 8.661, 50.293],
  ["M6", 8.661, 55.693],
  ["M6", 8.661, 61.093],
  ["M6", 8.661, 66.493],
  ["M6", 8.661, 71.893],
  ["M6", 8.661, 77.293],
  ["M6", 8.661, 82.693],
  ["M6", 8.661, 88.093],
  ["M6", 8.661, 93.493],
  ["M6", 28.661, 1.693],
  ["M6", 28.661, 7.093],
  ["M6", 28.661, 12.493],
  ["M6", 28.661, 17.893],
  ["M6", 28.661, 23.293],
  ["M6", 28.661, 28.693],
  ["M6", 28.661, 34.093],
  ["M6", 28.661, 39.493],
  ["M6", 28.661, 44.893],
  ["M6", 28.661, 50.293],
  ["M6", 28.661, 55.693],
  ["M6", 28.661, 61.093],
  ["M6", 28.661, 66.493],
  ["M6", 28.661, 71.893],
  ["M6", 28.661, 77.293],
  ["M6", 28.661, 82.693],
  ["M6", 28.661, 88.093],
  ["M6", 28.661, 93.493],
  ["M6", 48.661, 1.693],
  ["M6", 48.661, 7.093],
  ["M6", 48.661, 12.493],
  ["M6", 48.661, 17.893],
  ["M6", 48.661, 23.293],
  ["M6", 48.661, 28.693],
  ["M6", 48.661, 34.093],
  ["M6", 48.661, 39.493],
  ["M6", 48.661, 44.893],
  ["M6", 48.661, 50.293],
  ["M6", 48.661, 55.693],
  ["M6", 48.661, 61.093],
  ["M6", 48.661, 66.493],
  ["M6", 48.661, 71.893],
  ["M6", 48.661, 77.293],
  ["M6", 48.661, 82.693],
  ["M6", 48.661, 88.093],
  ["M6", 48.661, 93.493],
  ["M6", 68.661, 1.693],
  ["M6", 68.661, 7.093],
  ["M6", 68.661, 12.493],
  ["M6", 68.661, 17.893],
  ["M6", 68.661, 23.293],
  ["M6", 68.661, 28.693],
  ["M6", 68.661, 34.093],
  ["M6", 68.661, 39.493],
  ["M6", 68.661, 44.893],
  ["M6", 68.661, 50.293],
  ["M6", 68.661, 55.693],
  ["M6", 68.661, 61.093],
  ["M6", 68.661, 66.493],
  ["M6", 68.661, 71.893],
  ["M6", 68.661, 77.293],
  ["M6", 68.661, 82.693],
  ["M6", 68.661, 88.093],
  ["M6", 68.661, 93.493],
  ["M6", 88.661, 1.693],
  ["M6", 88.661, 7.093],
  ["M6", 88.661, 12.493],
  ["M6", 88.661, 17.893],
  ["M6", 88.661, 23.293],
  ["M6", 88.661, 28.693],
  ["M6", 88.661, 34.093],
  ["M6", 88.661, 39.493],
  ["M6", 88.661, 44.893],
  ["M6", 88.661, 50.293],
  ["M6", 88.661, 55.693],
  ["M6", 88.661, 61.093],
  ["M6", 88.661, 66.493],
  ["M6", 88.661, 71.893],
  ["M6", 88.661, 77.293],
  ["M6", 88.661, 82.693],
  ["M6", 88.661, 88.093],
  ["M6", 88.661, 93.493],
  ["M6", 108.661, 1.693],
  ["M6", 108.661, 7.093],
  ["M6", 108.661, 12.493],
  ["M6", 108.661, 17.893],
  ["M6", 108.661, 23.293],
  ["M6", 108.661, 28.693],
  ["M6", 108.661, 34.093],
  ["M6", 108.661, 39.493],
  ["M6", 108.661, 44.893],
  ["M6", 108.661, 50.293],
  ["M6", 108.661, 55.693],
  ["M6", 108.661, 61.093],
  ["M6", 108.661, 66.493],
  ["M6", 108.661, 71.893],
  ["M6", 108.661, 77.293],
  ["M6", 108.661, 82.693],
  ["M6", 108.661, 88.093],
  ["M6", 108.661, 93.493],
  ["M6", 128.661, 1.693],
  ["M6", 128.661, 7.093],
  ["M6", 128.661, 12.493],
  ["M6", 128.661, 17.893],
  ["M6", 128.661, 23.293],
  ["M6", 128.661, 28.693],
  ["M6", 128.661, 34.093],
  ["M6", 128.661, 39.493],
  ["M6", 128.661, 44.893],
  ["M6", 128.661, 50.293],
  ["M6", 128.661, 55.693],
  ["M6", 128.661, 61.093],
  ["M6", 128.661, 66.493],
  ["M6", 128.661, 71.893],
  ["M6", 128.661, 77.293],
  ["M6", 128.661, 82.693],
  ["M6", 128.661, 88.093],
  ["M6", 128.661, 93.493],
]
sources.VSS = [
  ["M6", 18.661, 1.053],
  ["M6", 18.661, 6.453],
  ["M6", 18.661, 11.853],
  ["M6", 18.661, 17.253],
  ["M6", 18.661, 22.653],
  ["M6", 18.661, 28.053],
  ["M6", 18.661, 33.453],
  ["M6", 18.661, 38.853],
  ["M6", 18.661, 44.253],
  ["M6", 18.661, 49.653],
  ["M6", 18.661, 55.053],
  ["M6", 18.661, 60.453],
  ["M6", 18.661, 65.853],
  ["M6", 18.661, 71.253],
  ["M6", 18.661, 76.653],
  ["M6", 18.661, 82.053],
  ["M6", 18.661, 87.453],
  ["M6", 18.661, 92.853],
  ["M6", 38.661, 1.053],
  ["M6", 38.661, 6.453],
  ["M6", 38.661, 11.853],
  ["M6", 38.661, 17.253],
  ["M6", 38.661, 22.653],
  ["M6", 38.661, 28.053],
  ["M6", 38.661, 33.453],
  ["M6", 38.661, 38.853],
  ["M6", 38.661, 44.253],
  ["M6", 38.661, 49.653],
  ["M6", 38.661, 55.053],
  ["M6", 38.661, 60.453],
  ["M6", 38.661, 65.853],
  ["M6", 38.661, 71.253],
  ["M6", 38.661, 76.653],
  ["M6", 38.661, 82.053],
  ["M6", 38.661, 87.453],
  ["M6", 38.661, 92.853],
  ["M6", 58.661, 1.053],
  ["M6", 58.661, 6.453],
  ["M6", 58.661, 11.853],
  ["M6", 58.661, 17.253],
  ["M6", 58.661, 22.653],
  ["M6", 58.661, 28.053],
  ["M6", 58.661, 33.453],
  ["M6", 58.661, 38.853],
  ["M6", 58.661, 44.253],
  ["M6", 58.661, 49.653],
  ["M6", 58.661, 55.053],
  ["M6", 58.661, 60.453],
  ["M6", 58.661, 65.853],
  ["M6", 58.661, 71.253],
  ["M6", 58.661, 76.653],
  ["M6", 58.661, 82.053],
  ["M6", 58.661, 87.453],
  ["M6", 58.661, 92.853],
  ["M6", 78.661, 1.053],
  ["M6", 78.661, 6.453],
  ["M6", 78.661, 11.853],
  ["M6", 78.661, 17.253],
  ["M6", 78.661, 22.653],
  ["M6", 78.661, 28.053],
  ["M6", 78.661, 33.453],
  ["M6", 78.661, 38.853],
  ["M6", 78.661, 44.253],
  ["M6", 78.661, 49.653],
  ["M6", 78.661, 55.053],
  ["M6", 78.661, 60.453],
  ["M6", 78.661, 65.853],
  ["M6", 78.661, 71.253],
  ["M6", 78.661, 76.653],
  ["M6", 78.661, 82.053],
  ["M6", 78.661, 87.453],
  ["M6", 78.661, 92.853],
  ["M6", 98.661, 1.053],
  ["M6", 98.661, 6.453],
  ["M6", 98.661, 11.853],
  ["M6", 98.661, 17.253],
  ["M6", 98.661, 22.653],
  ["M6", 98.661, 28.053],
  ["M6", 98.661, 33.453],
  ["M6", 98.661, 38.853],
  ["M6", 98.661, 44.253],
  ["M6", 98.661, 49.653],
  ["M6", 98.661, 55.053],
  ["M6", 98.661, 60.453],
  ["M6", 98.661, 65.853],
  ["M6", 98.661, 71.253],
  ["M6", 98.661, 76.653],
  ["M6", 98.661, 82.053],
  ["M6", 98.661, 87.453],
  ["M6", 98.661, 92.853],
  ["M6", 118.661, 1.053],
  ["M6", 118.661, 6.453],
  ["M6", 118.661, 11.853],
  ["M6", 118.661, 17.253],
  ["M6", 118.661, 22.653],
  ["M6", 118.661, 28.053],
  ["M6", 118.661, 33.453],
  ["M6", 118.661, 38.853],
  ["M6", 118.661, 44.253],
  ["M6", 118.661, 49.653],
  ["M6", 118.661, 55.053],
  ["M6", 118.661, 60.453],
  ["M6", 118.661, 65.853],
  ["M6", 118.661, 71.253],
  ["M6", 118.661, 76.653],
  ["M6", 118.661, 82.053],
  ["M6", 118.661, 87.453],
  ["M6", 118.661, 92.853],
]
