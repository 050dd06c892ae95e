run,rtl,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record,note
pdn-video-grid-m5m6m7,a99ac34,power grid (failed),,,,,,,pdn_video_grid.rst,video macro grid with own M5/M6 left the grid floating (PSM-0069)
pdn-video-grid-m7,a99ac34,power grid,,,,,,,pdn_video_grid.rst,M7 only over the video row; VDD and VSS connected
base-1,before a99ac34,global placement (failed),,,,,,,placement.rst,flow check: 8082 supply pins of placement buffers unconnected; global_connect added to the check
base-2,before a99ac34,detailed placement,68.3,0,9.5,0.099,0,17545,queue_keepout.rst,soft queue strips: 18 and 10 logic cells in front of the queue pins
base-3,a99ac34,detailed placement (failed),,,,0.099,58,,queue_keepout.rst,hard queue strips over end caps and taps (DPL-0004)
base-4,a99ac34,detailed placement (failed),,,,0.099,12,,queue_keepout.rst,hard queue strips over taps (DPL-0004)
base-5,a99ac34,detailed placement,0.2,0,9.4,0.099,0,17093,placement.rst,queue strips around fixed cells; check-floorplan passed
gp-channels-soft,a99ac34,global placement without pins (failed),,,,,,,regions_and_channels.rst,soft channel blockages counted in every region (GPL-0305)
gp-channels-hard,a99ac34,global placement without pins (failed),,,,,,,regions_and_channels.rst,hard channel blockages (GPL-0305)
gp-channels-halo,a99ac34,global placement without pins,,,,,,,regions_and_channels.rst,halos kept no cells out of the channels
base-6,a99ac34,detailed placement,-0.8,-0.8,9.4,0.099,0,17093,placement.rst,make ci from the committed flow files; check-floorplan passed and rejected the bad case
ci-6891e09,a99ac34,detailed placement,0.1,0,9.6,,0,,,make ci on a clean checkout with an empty HOME: 12.5 minutes in all, every step passed
