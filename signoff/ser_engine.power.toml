# Supply landings of the cluster's M7 straps on the engine's M6 straps
# Written by flow/power_sources.tcl from the engine's grid and the cluster's settings.
[power]
sources.VDD = [
  ["M6", 3.661, 1.693],
  ["M6", 3.661, 7.093],
  ["M6", 3.661, 12.493],
  ["M6", 3.661, 17.893],
  ["M6", 3.661, 23.293],
  ["M6", 3.661, 28.693],
  ["M6", 3.661, 34.093],
  ["M6", 3.661, 39.493],
  ["M6", 3.661, 44.893],
  ["M6", 3.661, 50.293],
  ["M6", 3.661, 55.693],
  ["M6", 3.661, 61.093],
  ["M6", 3.661, 66.493],
  ["M6", 3.661, 71.893],
  ["M6", 3.661, 77.293],
  ["M6", 3.661, 82.693],
  ["M6", 3.661, 88.093],
  ["M6", 3.661, 93.493],
  ["M6", 13.661, 1.693],
  ["M6", 13.661, 7.093],
  ["M6", 13.661, 12.493],
  ["M6", 13.661, 17.893],
  ["M6", 13.661, 23.293],
  ["M6", 13.661, 28.693],
  ["M6", 13.661, 34.093],
  ["M6", 13.661, 39.493],
  ["M6", 13.661, 44.893],
  ["M6", 13.661, 50.293],
  ["M6", 13.661, 55.693],
  ["M6", 13.661, 61.093],
  ["M6", 13.661, 66.493],
  ["M6", 13.661, 71.893],
  ["M6", 13.661, 77.293],
  ["M6", 13.661, 82.693],
  ["M6", 13.661, 88.093],
  ["M6", 13.661, 93.493],
  ["M6", 23.661, 1.693],
  ["M6", 23.661, 7.093],
  ["M6", 23.661, 12.493],
  ["M6", 23.661, 17.893],
  ["M6", 23.661, 23.293],
  ["M6", 23.661, 28.693],
  ["M6", 23.661, 34.093],
  ["M6", 23.661, 39.493],
  ["M6", 23.661, 44.893],
  ["M6", 23.661, 50.293],
  ["M6", 23.661, 55.693],
  ["M6", 23.661, 61.093],
  ["M6", 23.661, 66.493],
  ["M6", 23.661, 71.893],
  ["M6", 23.661, 77.293],
  ["M6", 23.661, 82.693],
  ["M6", 23.661, 88.093],
  ["M6", 23.661, 93.493],
  ["M6", 33.661, 1.693],
  ["M6", 33.661, 7.093],
  ["M6", 33.661, 12.493],
  ["M6", 33.661, 17.893],
  ["M6", 33.661, 23.293],
  ["M6", 33.661, 28.693],
  ["M6", 33.661, 34.093],
  ["M6", 33.661, 39.493],
  ["M6", 33.661, 44.893],
  ["M6", 33.661, 50.293],
  ["M6", 33.661, 55.693],
  ["M6", 33.661, 61.093],
  ["M6", 33.661, 66.493],
  ["M6", 33.661, 71.893],
  ["M6", 33.661, 77.293],
  ["M6", 33.661, 82.693],
  ["M6", 33.661, 88.093],
  ["M6", 33.661, 93.493],
  ["M6", 43.661, 1.693],
  ["M6", 43.661, 7.093],
  ["M6", 43.661, 12.493],
  ["M6", 43.661, 17.893],
  ["M6", 43.661, 23.293],
  ["M6", 43.661, 28.693],
  ["M6", 43.661, 34.093],
  ["M6", 43.661, 39.493],
  ["M6", 43.661, 44.893],
  ["M6", 43.661, 50.293],
  ["M6", 43.661, 55.693],
  ["M6", 43.661, 61.093],
  ["M6", 43.661, 66.493],
  ["M6", 43.661, 71.893],
  ["M6", 43.661, 77.293],
  ["M6", 43.661, 82.693],
  ["M6", 43.661, 88.093],
  ["M6", 43.661, 93.493],
  ["M6", 53.661, 1.693],
  ["M6", 53.661, 7.093],
  ["M6", 53.661, 12.493],
  ["M6", 53.661, 17.893],
  ["M6", 53.661, 23.293],
  ["M6", 53.661, 28.693],
  ["M6", 53.661, 34.093],
  ["M6", 53.661, 39.493],
  ["M6", 53.661, 44.893],
  ["M6", 53.661, 50.293],
  ["M6", 53.661, 55.693],
  ["M6", 53.661, 61.093],
  ["M6", 53.661, 66.493],
  ["M6", 53.661, 71.893],
  ["M6", 53.661, 77.293],
  ["M6", 53.661, 82.693],
  ["M6", 53.661, 88.093],
  ["M6", 53.661, 93.493],
  ["M6", 63.661, 1.693],
  ["M6", 63.661, 7.093],
  ["M6", 63.661, 12.493],
  ["M6", 63.661, 17.893],
  ["M6", 63.661, 23.293],
  ["M6", 63.661, 28.693],
  ["M6", 63.661, 34.093],
  ["M6", 63.661, 39.493],
  ["M6", 63.661, 44.893],
  ["M6", 63.661, 50.293],
  ["M6", 63.661, 55.693],
  ["M6", 63.661, 61.093],
  ["M6", 63.661, 66.493],
  ["M6", 63.661, 71.893],
  ["M6", 63.661, 77.293],
  ["M6", 63.661, 82.693],
  ["M6", 63.661, 88.093],
  ["M6", 63.661, 93.493],
  ["M6", 73.661, 1.693],
  ["M6", 73.661, 7.093],
  ["M6", 73.661, 12.493],
  ["M6", 73.661, 17.893],
  ["M6", 73.661, 23.293],
  ["M6", 73.661, 28.693],
  ["M6", 73.661, 34.093],
  ["M6", 73.661, 39.493],
  ["M6", 73.661, 44.893],
  ["M6", 73.661, 50.293],
  ["M6", 73.661, 55.693],
  ["M6", 73.661, 61.093],
  ["M6", 73.661, 66.493],
  ["M6", 73.661, 71.893],
  ["M6", 73.661, 77.293],
  ["M6", 73.661, 82.693],
  ["M6", 73.661, 88.093],
  ["M6", 73.661, 93.493],
  ["M6", 83.661, 1.693],
  ["M6", 83.661, 7.093],
  ["M6", 83.661, 12.493],
  ["M6", 83.661, 17.893],
  ["M6", 83.661, 23.293],
  ["M6", 83.661, 28.693],
  ["M6", 83.661, 34.093],
  ["M6", 83.661, 39.493],
  ["M6", 83.661, 44.893],
  ["M6", 83.661, 50.293],
  ["M6", 83.661, 55.693],
  ["M6", 83.661, 61.093],
  ["M6", 83.661, 66.493],
  ["M6", 83.661, 71.893],
  ["M6", 83.661, 77.293],
  ["M6", 83.661, 82.693],
  ["M6", 83.661, 88.093],
  ["M6", 83.661, 93.493],
  ["M6", 93.661, 1.693],
  ["M6", 93.661, 7.093],
  ["M6", 93.661, 12.493],
  ["M6", 93.661, 17.893],
  ["M6", 93.661, 23.293],
  ["M6", 93.661, 28.693],
  ["M6", 93.661, 34.093],
  ["M6", 93.661, 39.493],
  ["M6", 93.661, 44.893],
  ["M6", 93.661, 50.293],
  ["M6", 93.661, 55.693],
  ["M6", 93.661, 61.093],
  ["M6", 93.661, 66.493],
  ["M6", 93.661, 71.893],
  ["M6", 93.661, 77.293],
  ["M6", 93.661, 82.693],
  ["M6", 93.661, 88.093],
  ["M6", 93.661, 93.493],
  ["M6", 103.661, 1.693],
  ["M6", 103.661, 7.093],
  ["M6", 103.661, 12.493],
  ["M6", 103.661, 17.893],
  ["M6", 103.661, 23.293],
  ["M6", 103.661, 28.693],
  ["M6", 103.661, 34.093],
  ["M6", 103.661, 39.493],
  ["M6", 103.661, 44.893],
  ["M6", 103.661, 50.293],
  ["M6", 103.661, 55.693],
  ["M6", 103.661, 61.093],
  ["M6", 103.661, 66.493],
  ["M6", 103.661, 71.893],
  ["M6", 103.661, 77.293],
  ["M6", 103.661, 82.693],
  ["M6", 103.661, 88.093],
  ["M6", 103.661, 93.493],
  ["M6", 113.661, 1.693],
  ["M6", 113.661, 7.093],
  ["M6", 113.661, 12.493],
  ["M6", 113.661, 17.893],
  ["M6", 113.661, 23.293],
  ["M6", 113.661, 28.693],
  ["M6", 113.661, 34.093],
  ["M6", 113.661, 39.493],
  ["M6", 113.661, 44.893],
  ["M6", 113.661, 50.293],
  ["M6", 113.661, 55.693],
  ["M6", 113.661, 61.093],
  ["M6", 113.661, 66.493],
  ["M6", 113.661, 71.893],
  ["M6", 113.661, 77.293],
  ["M6", 113.661, 82.693],
  ["M6", 113.661, 88.093],
  ["M6", 113.661, 93.493],
  ["M6", 123.661, 1.693],
  ["M6", 123.661, 7.093],
  ["M6", 123.661, 12.493],
  ["M6", 123.661, 17.893],
  ["M6", 123.661, 23.293],
  ["M6", 123.661, 28.693],
  ["M6", 123.661, 34.093],
  ["M6", 123.661, 39.493],
  ["M6", 123.661, 44.893],
  ["M6", 123.661, 50.293],
  ["M6", 123.661, 55.693],
  ["M6", 123.661, 61.093],
  ["M6", 123.661, 66.493],
  ["M6", 123.661, 71.893],
  ["M6", 123.661, 77.293],
  ["M6", 123.661, 82.693],
  ["M6", 123.661, 88.093],
  ["M6", 123.661, 93.493],
  ["M6", 133.661, 1.693],
  ["M6", 133.661, 7.093],
  ["M6", 133.661, 12.493],
  ["M6", 133.661, 17.893],
  ["M6", 133.661, 23.293],
  ["M6", 133.661, 28.693],
  ["M6", 133.661, 34.093],
  ["M6", 133.661, 39.493],
  ["M6", 133.661, 44.893],
  ["M6", 133.661, 50.293],
  ["M6", 133.661, 55.693],
  ["M6", 133.661, 61.093],
  ["M6", 133.661, 66.493],
  ["M6", 133.661, 71.893],
  ["M6", 133.661, 77.293],
  ["M6", 133.661, 82.693],
  ["M6", 133.661, 88.093],
  ["M6", 133.661, 93.493],
]
sources.VSS = [
  ["M6", 8.661, 1.053],
  ["M6", 8.661, 6.453],
  ["M6", 8.661, 11.853],
  ["M6", 8.661, 17.253],
  ["M6", 8.661, 22.653],
  ["M6", 8.661, 28.053],
  ["M6", 8.661, 33.453],
  ["M6", 8.661, 38.853],
  ["M6", 8.661, 44.253],
  ["M6", 8.661, 49.653],
  ["M6", 8.661, 55.053],
  ["M6", 8.661, 60.453],
  ["M6", 8.661, 65.853],
  ["M6", 8.661, 71.253],
  ["M6", 8.661, 76.653],
  ["M6", 8.661, 82.053],
  ["M6", 8.661, 87.453],
  ["M6", 8.661, 92.853],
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
  ["M6", 28.661, 1.053],
  ["M6", 28.661, 6.453],
  ["M6", 28.661, 11.853],
  ["M6", 28.661, 17.253],
  ["M6", 28.661, 22.653],
  ["M6", 28.661, 28.053],
  ["M6", 28.661, 33.453],
  ["M6", 28.661, 38.853],
  ["M6", 28.661, 44.253],
  ["M6", 28.661, 49.653],
  ["M6", 28.661, 55.053],
  ["M6", 28.661, 60.453],
  ["M6", 28.661, 65.853],
  ["M6", 28.661, 71.253],
  ["M6", 28.661, 76.653],
  ["M6", 28.661, 82.053],
  ["M6", 28.661, 87.453],
  ["M6", 28.661, 92.853],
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
  ["M6", 48.661, 1.053],
  ["M6", 48.661, 6.453],
  ["M6", 48.661, 11.853],
  ["M6", 48.661, 17.253],
  ["M6", 48.661, 22.653],
  ["M6", 48.661, 28.053],
  ["M6", 48.661, 33.453],
  ["M6", 48.661, 38.853],
  ["M6", 48.661, 44.253],
  ["M6", 48.661, 49.653],
  ["M6", 48.661, 55.053],
  ["M6", 48.661, 60.453],
  ["M6", 48.661, 65.853],
  ["M6", 48.661, 71.253],
  ["M6", 48.661, 76.653],
  ["M6", 48.661, 82.053],
  ["M6", 48.661, 87.453],
  ["M6", 48.661, 92.853],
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
  ["M6", 68.661, 1.053],
  ["M6", 68.661, 6.453],
  ["M6", 68.661, 11.853],
  ["M6", 68.661, 17.253],
  ["M6", 68.661, 22.653],
  ["M6", 68.661, 28.053],
  ["M6", 68.661, 33.453],
  ["M6", 68.661, 38.853],
  ["M6", 68.661, 44.253],
  ["M6", 68.661, 49.653],
  ["M6", 68.661, 55.053],
  ["M6", 68.661, 60.453],
  ["M6", 68.661, 65.853],
  ["M6", 68.661, 71.253],
  ["M6", 68.661, 76.653],
  ["M6", 68.661, 82.053],
  ["M6", 68.661, 87.453],
  ["M6", 68.661, 92.853],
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
  ["M6", 88.661, 1.053],
  ["M6", 88.661, 6.453],
  ["M6", 88.661, 11.853],
  ["M6", 88.661, 17.253],
  ["M6", 88.661, 22.653],
  ["M6", 88.661, 28.053],
  ["M6", 88.661, 33.453],
  ["M6", 88.661, 38.853],
  ["M6", 88.661, 44.253],
  ["M6", 88.661, 49.653],
  ["M6", 88.661, 55.053],
  ["M6", 88.661, 60.453],
  ["M6", 88.661, 65.853],
  ["M6", 88.661, 71.253],
  ["M6", 88.661, 76.653],
  ["M6", 88.661, 82.053],
  ["M6", 88.661, 87.453],
  ["M6", 88.661, 92.853],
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
  ["M6", 108.661, 1.053],
  ["M6", 108.661, 6.453],
  ["M6", 108.661, 11.853],
  ["M6", 108.661, 17.253],
  ["M6", 108.661, 22.653],
  ["M6", 108.661, 28.053],
  ["M6", 108.661, 33.453],
  ["M6", 108.661, 38.853],
  ["M6", 108.661, 44.253],
  ["M6", 108.661, 49.653],
  ["M6", 108.661, 55.053],
  ["M6", 108.661, 60.453],
  ["M6", 108.661, 65.853],
  ["M6", 108.661, 71.253],
  ["M6", 108.661, 76.653],
  ["M6", 108.661, 82.053],
  ["M6", 108.661, 87.453],
  ["M6", 108.661, 92.853],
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
  ["M6", 128.661, 1.053],
  ["M6", 128.661, 6.453],
  ["M6", 128.661, 11.853],
  ["M6", 128.661, 17.253],
  ["M6", 128.661, 22.653],
  ["M6", 128.661, 28.053],
  ["M6", 128.661, 33.453],
  ["M6", 128.661, 38.853],
  ["M6", 128.661, 44.253],
  ["M6", 128.661, 49.653],
  ["M6", 128.661, 55.053],
  ["M6", 128.661, 60.453],
  ["M6", 128.661, 65.853],
  ["M6", 128.661, 71.253],
  ["M6", 128.661, 76.653],
  ["M6", 128.661, 82.053],
  ["M6", 128.661, 87.453],
  ["M6", 128.661, 92.853],
]
