run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
001-placement,placement,0.0369,0.0,0.0060,0,-,20050
002-placement,placement,0.0762,0.0,0.0061,0,-,20057
003-placement,placement,0.0626,0.0,0.0064,0,-,21047
004-clock-tree,clock tree,0.0329,0.0,0.0050,-,-,21166
005-routing,routing,0.0293,0.0,0.0026,5437,600,21520
006-routed,routing,0.0476,0.0,0.0043,3874,0,21384
007-first-signoff,sign-off,0.0572,0.0,0.0019,3874,9,21345
008-second-signoff,sign-off,0.0687,0.0,0.0097,4095,0,21313
009-third-signoff,sign-off,0.0645,0.0,0.0097,4095,1,21313
010-clock-skew,routing,0.0274,0.0,0.0091,30,0,21546
011-congestion,routing,0.0274,0.0,0.0091,30,0,21546
012-drc-pin-access,sign-off drc,-,-,-,-,0,-
013-hold,routing,0.0274,0.0,0.0091,30,0,21546
014-base-signoff,sign-off,0.0371,0.0,0.0093,30,0,21546
015-eco-round1,eco,0.0105,0.0,0.0091,-,0,21546
016-800-signoff,sign-off,0.0277,0.0,0.0093,30,0,21546
017-vss-drop,routing,0.0452,0.0,0.0064,26,0,21569
018-strap-trial-signoff,sign-off,-,-,-,26,1,21569
019-800-signoff,sign-off,0.0277,0.0,0.0093,30,0,21546
020-release,sign-off,0.0371,0.0,0.0093,30,0,21546
021-m1-routing-and-grid,routing,0.0588,0.0,0.0078,36,0,21594
022-base-signoff,sign-off,0.0783,0.0,0.0091,36,0,21594
023-800-signoff,sign-off,0.0283,0.0,0.0091,36,0,21594
024-release,sign-off,0.0783,0.0,0.0091,36,0,21594
025-release-800,sign-off,0.0283,0.0,0.0091,36,0,21594
026-drc-draws,drc,-,-,-,36,0,21594
027-m6-reserve,routing,0.0438,0.0,0.0082,0,0,21557
028-base-signoff,sign-off,0.0562,0.0,0.0092,0,0,21557
029-800-signoff,sign-off,0.0228,0.0,0.0092,0,0,21557
030-release,sign-off,0.0562,0.0,0.0092,0,0,21557
030-release-800,sign-off,0.0228,0.0,0.0092,0,0,21557
031-drc-draws,drc,-,-,-,0,0,21557
032-drc-draws,drc,-,-,-,0,0,21557
033-make-signoff,sign-off,0.0562,0.0,0.0092,0,0,21557
034-make-signoff-record,sign-off,0.0562,0.0,0.0092,0,0,21557
035-handoff-views,handoff,0.0438,-,0.0082,-,-,-
036-eco-trial-incremental,eco,-0.0291,-0.1652,0.0082,-,0,21557
037-eco-change-list,eco,0.0101,0.0,0.0108,-,0,21559
038-ready-window-region,routing,0.0319,0.0,0.0090,238,0,21469
039-staging-address-survivor,bench,-,-,-,-,-,-
040-drc-coverage,drc,-,-,-,0,0,21557
041-make-signoff-release,sign-off,0.0562,0.0,0.0092,0,0,21557
042-release-runs,sign-off,0.0228,0.0,0.0103,0,0,21559
043-drc-draws-800,drc,-,-,-,0,0,21559
044-spare-cells,sign-off,0.0533,0.0,0.0083,0,0,21700
046-drc-draws-spares,drc,-,-,-,0,0,21700
045-eco-trial,sign-off,0.0178,0.0,0.0094,0,0,21700
047-spare-chain-ends,sign-off,0.0435,0.0,0.0095,0,0,21716
048-release-1.4,sign-off,0.0142,0.0,0.0095,0,0,21716
049-eco-trial-signoff,sign-off,0.0143,0.0,0.0095,0,0,21716
050-drc-draws-release-1.4,drc,-,-,-,0,0,21716
051-apb-answer-core-reset,sign-off,0.0329,0.0,0.0084,5,0,21640
052-release-1.4,sign-off,0.0329,0.0,0.0084,5,0,21640
053-drc-draws-apb-repair,drc,-,-,-,5,0,21640
