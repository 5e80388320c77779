# Written by make_cases.py in this folder; change that script and run it again.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 32400 97200 ) ;
ROW ROW_0 asap7sc7p5t 10800 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 10800 270 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 10800 540 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 10800 810 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 10800 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 10800 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 10800 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 10800 1890 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 10800 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 10800 2430 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 10800 2700 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 10800 2970 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 10800 3240 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 10800 3510 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 10800 3780 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 10800 4050 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 10800 4320 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 10800 4590 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 10800 4860 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 10800 5130 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 10800 5400 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 10800 5670 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 10800 5940 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 10800 6210 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 10800 6480 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 10800 6750 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 10800 7020 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 10800 7290 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 10800 7560 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 10800 7830 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 10800 8100 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 10800 8370 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 10800 8640 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 10800 8910 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 10800 9180 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 10800 9450 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 10800 9720 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 10800 9990 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 10800 10260 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 10800 10530 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 10800 10800 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 10800 11070 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 10800 11340 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 10800 11610 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 10800 11880 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 10800 12150 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 10800 12420 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 10800 12690 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 10800 12960 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 10800 13230 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 10800 13500 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 10800 13770 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 10800 14040 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 10800 14310 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 10800 14580 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 10800 14850 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 10800 15120 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 10800 15390 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 10800 15660 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 10800 15930 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 10800 16200 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 10800 16470 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 10800 16740 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 10800 17010 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 10800 17280 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 10800 17550 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 10800 17820 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 10800 18090 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 10800 18360 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 10800 18630 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 10800 18900 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 10800 19170 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 10800 19440 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 10800 19710 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 10800 19980 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 10800 20250 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 10800 20520 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 10800 20790 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 10800 21060 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 10800 21330 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 10800 21600 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 10800 21870 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 10800 22140 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 10800 22410 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 10800 22680 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 10800 22950 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 10800 23220 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 10800 23490 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 10800 23760 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 10800 24030 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 10800 24300 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 10800 24570 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 10800 24840 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 10800 25110 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 10800 25380 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 10800 25650 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 10800 25920 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 10800 26190 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 10800 26460 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 10800 26730 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 10800 27000 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 10800 27270 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 10800 27540 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 10800 27810 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 10800 28080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 10800 28350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 10800 28620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 10800 28890 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 10800 29160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 10800 29430 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 10800 29700 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 10800 29970 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 10800 30240 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 10800 30510 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 10800 30780 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 10800 31050 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 10800 31320 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 10800 31590 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 10800 31860 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 10800 32130 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 10800 32400 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 10800 32670 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 10800 32940 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 10800 33210 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 10800 33480 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 10800 33750 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 10800 34020 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 10800 34290 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 10800 34560 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 10800 34830 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 10800 35100 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 10800 35370 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 10800 35640 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 10800 35910 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 10800 36180 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 10800 36450 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 10800 36720 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 10800 36990 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 10800 37260 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 10800 37530 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 10800 37800 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 10800 38070 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 10800 38340 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 10800 38610 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 10800 38880 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 10800 39150 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 10800 39420 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 10800 39690 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 10800 39960 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 10800 40230 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 10800 40500 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 10800 40770 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 10800 41040 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 10800 41310 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 10800 41580 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 10800 41850 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 10800 42120 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 10800 42390 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 10800 42660 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 10800 42930 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 0 43200 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 0 43470 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 0 43740 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 0 44010 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 0 44280 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 0 44550 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 0 44820 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 0 45090 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 0 45360 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 0 45630 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 0 45900 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 0 46170 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 0 46440 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 0 46710 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 0 46980 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 0 47250 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 0 47520 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 0 47790 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 0 48060 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 0 48330 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 0 48600 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 0 48870 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 0 49140 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 0 49410 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 0 49680 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 0 49950 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 0 50220 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 0 50490 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 0 50760 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 0 51030 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 0 51300 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 0 51570 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 0 51840 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 0 52110 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 0 52380 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 0 52650 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 0 52920 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 0 53190 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 0 53460 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 0 53730 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 10800 54000 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 10800 54270 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 10800 54540 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 10800 54810 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 10800 55080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 10800 55350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 10800 55620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 10800 55890 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 10800 56160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 10800 56430 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 10800 56700 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 10800 56970 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 10800 57240 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 10800 57510 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 10800 57780 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 10800 58050 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 10800 58320 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 10800 58590 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 10800 58860 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 10800 59130 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 10800 59400 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 10800 59670 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 10800 59940 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 10800 60210 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 10800 60480 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t 10800 60750 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t 10800 61020 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t 10800 61290 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t 10800 61560 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t 10800 61830 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 10800 62100 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t 10800 62370 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 10800 62640 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t 10800 62910 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t 10800 63180 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_235 asap7sc7p5t 10800 63450 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_236 asap7sc7p5t 10800 63720 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_237 asap7sc7p5t 10800 63990 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_238 asap7sc7p5t 10800 64260 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_239 asap7sc7p5t 10800 64530 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 10800 64800 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t 10800 65070 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_242 asap7sc7p5t 10800 65340 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 10800 65610 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t 10800 65880 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_245 asap7sc7p5t 10800 66150 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_246 asap7sc7p5t 10800 66420 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 10800 66690 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 10800 66960 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t 10800 67230 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_250 asap7sc7p5t 10800 67500 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t 10800 67770 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_252 asap7sc7p5t 10800 68040 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_253 asap7sc7p5t 10800 68310 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_254 asap7sc7p5t 10800 68580 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_255 asap7sc7p5t 10800 68850 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 10800 69120 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_257 asap7sc7p5t 10800 69390 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_258 asap7sc7p5t 10800 69660 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_259 asap7sc7p5t 10800 69930 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_260 asap7sc7p5t 10800 70200 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_261 asap7sc7p5t 10800 70470 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_262 asap7sc7p5t 10800 70740 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_263 asap7sc7p5t 10800 71010 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_264 asap7sc7p5t 10800 71280 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_265 asap7sc7p5t 10800 71550 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_266 asap7sc7p5t 10800 71820 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_267 asap7sc7p5t 10800 72090 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_268 asap7sc7p5t 10800 72360 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_269 asap7sc7p5t 10800 72630 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_270 asap7sc7p5t 10800 72900 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_271 asap7sc7p5t 10800 73170 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_272 asap7sc7p5t 10800 73440 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_273 asap7sc7p5t 10800 73710 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_274 asap7sc7p5t 10800 73980 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_275 asap7sc7p5t 10800 74250 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_276 asap7sc7p5t 10800 74520 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_277 asap7sc7p5t 10800 74790 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_278 asap7sc7p5t 10800 75060 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t 10800 75330 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 10800 75600 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_281 asap7sc7p5t 10800 75870 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_282 asap7sc7p5t 10800 76140 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_283 asap7sc7p5t 10800 76410 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_284 asap7sc7p5t 10800 76680 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_285 asap7sc7p5t 10800 76950 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_286 asap7sc7p5t 10800 77220 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_287 asap7sc7p5t 10800 77490 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_288 asap7sc7p5t 10800 77760 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_289 asap7sc7p5t 10800 78030 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_290 asap7sc7p5t 10800 78300 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_291 asap7sc7p5t 10800 78570 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_292 asap7sc7p5t 10800 78840 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_293 asap7sc7p5t 10800 79110 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_294 asap7sc7p5t 10800 79380 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_295 asap7sc7p5t 10800 79650 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_296 asap7sc7p5t 10800 79920 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_297 asap7sc7p5t 10800 80190 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_298 asap7sc7p5t 10800 80460 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_299 asap7sc7p5t 10800 80730 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_300 asap7sc7p5t 10800 81000 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_301 asap7sc7p5t 10800 81270 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_302 asap7sc7p5t 10800 81540 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_303 asap7sc7p5t 10800 81810 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_304 asap7sc7p5t 10800 82080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_305 asap7sc7p5t 10800 82350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_306 asap7sc7p5t 10800 82620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_307 asap7sc7p5t 10800 82890 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_308 asap7sc7p5t 10800 83160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_309 asap7sc7p5t 10800 83430 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_310 asap7sc7p5t 10800 83700 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_311 asap7sc7p5t 10800 83970 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_312 asap7sc7p5t 10800 84240 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_313 asap7sc7p5t 10800 84510 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_314 asap7sc7p5t 10800 84780 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_315 asap7sc7p5t 10800 85050 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_316 asap7sc7p5t 10800 85320 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_317 asap7sc7p5t 10800 85590 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_318 asap7sc7p5t 10800 85860 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_319 asap7sc7p5t 10800 86130 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_320 asap7sc7p5t 10800 86400 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_321 asap7sc7p5t 10800 86670 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_322 asap7sc7p5t 10800 86940 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_323 asap7sc7p5t 10800 87210 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_324 asap7sc7p5t 10800 87480 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_325 asap7sc7p5t 10800 87750 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_326 asap7sc7p5t 10800 88020 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_327 asap7sc7p5t 10800 88290 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_328 asap7sc7p5t 10800 88560 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_329 asap7sc7p5t 10800 88830 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_330 asap7sc7p5t 10800 89100 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_331 asap7sc7p5t 10800 89370 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_332 asap7sc7p5t 10800 89640 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_333 asap7sc7p5t 10800 89910 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_334 asap7sc7p5t 10800 90180 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_335 asap7sc7p5t 10800 90450 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_336 asap7sc7p5t 10800 90720 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_337 asap7sc7p5t 10800 90990 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_338 asap7sc7p5t 10800 91260 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_339 asap7sc7p5t 10800 91530 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_340 asap7sc7p5t 10800 91800 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_341 asap7sc7p5t 10800 92070 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_342 asap7sc7p5t 10800 92340 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_343 asap7sc7p5t 10800 92610 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_344 asap7sc7p5t 10800 92880 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_345 asap7sc7p5t 10800 93150 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_346 asap7sc7p5t 10800 93420 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_347 asap7sc7p5t 10800 93690 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_348 asap7sc7p5t 10800 93960 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_349 asap7sc7p5t 10800 94230 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_350 asap7sc7p5t 10800 94500 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_351 asap7sc7p5t 10800 94770 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_352 asap7sc7p5t 10800 95040 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_353 asap7sc7p5t 10800 95310 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_354 asap7sc7p5t 10800 95580 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_355 asap7sc7p5t 10800 95850 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_356 asap7sc7p5t 10800 96120 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_357 asap7sc7p5t 10800 96390 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_358 asap7sc7p5t 10800 96660 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_359 asap7sc7p5t 10800 96930 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 95 ;
    - sram_south_west case_sram + FIXED ( 0 0 ) FN ;
    - sram_south_east case_sram + FIXED ( 21600 0 ) N ;
    - sram_north_west case_sram + FIXED ( 0 54000 ) FN ;
    - sram_north_east case_sram + FIXED ( 21600 54000 ) N ;
    - clock_root BUFx4_ASAP7_75t_R + PLACED ( 11880 42660 ) N ;
    - ring_clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 11880 540 ) N ;
    - scan_enable_buffer BUFx2_ASAP7_75t_R + PLACED ( 11880 43200 ) N ;
    - clock_gate ICGx1_ASAP7_75t_R + PLACED ( 12420 42120 ) N ;
    - u_core.flop SDFHx1_ASAP7_75t_R + PLACED ( 12420 41580 ) N ;
    - u_ring.node0 INVx1_ASAP7_75t_R + PLACED ( 12420 2160 ) N ;
    - u_ring.node1 INVx1_ASAP7_75t_R + PLACED ( 12960 2430 ) FS ;
    - u_ring.node2 INVx1_ASAP7_75t_R + PLACED ( 13500 2700 ) N ;
    - u_ring.node3 INVx1_ASAP7_75t_R + PLACED ( 14040 2970 ) FS ;
    - spare_g00_sdfh0 SDFHx1_ASAP7_75t_R + FIXED ( 14040 4050 ) FS ;
    - spare_g00_aoi0 AOI22x1_ASAP7_75t_R + FIXED ( 15390 4050 ) FS ;
    - spare_g00_oai0 OAI22x1_ASAP7_75t_R + FIXED ( 15930 4050 ) FS ;
    - spare_g00_tiehi0 TIEHIx1_ASAP7_75t_R + FIXED ( 16470 4050 ) FS ;
    - spare_g00_nand0 NAND2x1_ASAP7_75t_R + FIXED ( 14040 4320 ) N ;
    - spare_g00_nand1 NAND2x1_ASAP7_75t_R + FIXED ( 14364 4320 ) N ;
    - spare_g00_nor0 NOR2x1_ASAP7_75t_R + FIXED ( 14688 4320 ) N ;
    - spare_g00_inv0 INVx1_ASAP7_75t_R + FIXED ( 15012 4320 ) N ;
    - spare_g00_tielo0 TIELOx1_ASAP7_75t_R + FIXED ( 15174 4320 ) N ;
    - spare_g00_inv1 INVx1_ASAP7_75t_R + FIXED ( 15336 4320 ) N ;
    - spare_g00_inv2 INVx2_ASAP7_75t_R + FIXED ( 15498 4320 ) N ;
    - spare_g00_nor1 NOR2x1_ASAP7_75t_R + FIXED ( 15714 4320 ) N ;
    - spare_g00_buf0 BUFx4f_ASAP7_75t_R + FIXED ( 16038 4320 ) N ;
    - spare_g00_xor0 XOR2xp5_ASAP7_75t_R + FIXED ( 16470 4320 ) N ;
    - spare_g01_sdfh0 SDFHx1_ASAP7_75t_R + FIXED ( 14742 48600 ) N ;
    - spare_g01_aoi0 AOI22x1_ASAP7_75t_R + FIXED ( 16092 48600 ) N ;
    - spare_g01_oai0 OAI22x1_ASAP7_75t_R + FIXED ( 16632 48600 ) N ;
    - spare_g01_tiehi0 TIEHIx1_ASAP7_75t_R + FIXED ( 17172 48600 ) N ;
    - spare_g01_nand0 NAND2x1_ASAP7_75t_R + FIXED ( 14742 48870 ) FS ;
    - spare_g01_nand1 NAND2x1_ASAP7_75t_R + FIXED ( 15066 48870 ) FS ;
    - spare_g01_nor0 NOR2x1_ASAP7_75t_R + FIXED ( 15390 48870 ) FS ;
    - spare_g01_inv0 INVx1_ASAP7_75t_R + FIXED ( 15714 48870 ) FS ;
    - spare_g01_tielo0 TIELOx1_ASAP7_75t_R + FIXED ( 15876 48870 ) FS ;
    - spare_g01_inv1 INVx1_ASAP7_75t_R + FIXED ( 16038 48870 ) FS ;
    - spare_g01_inv2 INVx2_ASAP7_75t_R + FIXED ( 16200 48870 ) FS ;
    - spare_g01_nor1 NOR2x1_ASAP7_75t_R + FIXED ( 16416 48870 ) FS ;
    - spare_g01_buf0 BUFx4f_ASAP7_75t_R + FIXED ( 16740 48870 ) FS ;
    - spare_g01_xor0 XOR2xp5_ASAP7_75t_R + FIXED ( 17172 48870 ) FS ;
    - spare_g02_sdfh0 SDFHx1_ASAP7_75t_R + FIXED ( 14742 21330 ) FS ;
    - spare_g02_aoi0 AOI22x1_ASAP7_75t_R + FIXED ( 16092 21330 ) FS ;
    - spare_g02_oai0 OAI22x1_ASAP7_75t_R + FIXED ( 16632 21330 ) FS ;
    - spare_g02_tiehi0 TIEHIx1_ASAP7_75t_R + FIXED ( 17172 21330 ) FS ;
    - spare_g02_nand0 NAND2x1_ASAP7_75t_R + FIXED ( 14742 21600 ) N ;
    - spare_g02_nand1 NAND2x1_ASAP7_75t_R + FIXED ( 15066 21600 ) N ;
    - spare_g02_nor0 NOR2x1_ASAP7_75t_R + FIXED ( 15390 21600 ) N ;
    - spare_g02_inv0 INVx1_ASAP7_75t_R + FIXED ( 15714 21600 ) N ;
    - spare_g02_tielo0 TIELOx1_ASAP7_75t_R + FIXED ( 15876 21600 ) N ;
    - spare_g02_inv1 INVx1_ASAP7_75t_R + FIXED ( 16038 21600 ) N ;
    - spare_g02_inv2 INVx2_ASAP7_75t_R + FIXED ( 16200 21600 ) N ;
    - spare_g02_nor1 NOR2x1_ASAP7_75t_R + FIXED ( 16416 21600 ) N ;
    - spare_g02_buf0 BUFx4f_ASAP7_75t_R + FIXED ( 16740 21600 ) N ;
    - spare_g02_xor0 XOR2xp5_ASAP7_75t_R + FIXED ( 17172 21600 ) N ;
    - u_logic.cell0 case_logic + PLACED ( 16200 0 ) N ;
    - u_logic.cell1 case_logic + PLACED ( 10800 5400 ) N ;
    - u_logic.cell2 case_logic + PLACED ( 16200 5400 ) N ;
    - u_logic.cell3 case_logic + PLACED ( 10800 8100 ) N ;
    - u_logic.cell4 case_logic + PLACED ( 16200 8100 ) N ;
    - u_logic.cell5 case_logic + PLACED ( 10800 10800 ) N ;
    - u_logic.cell6 case_logic + PLACED ( 16200 10800 ) N ;
    - u_logic.cell7 case_logic + PLACED ( 10800 13500 ) N ;
    - u_logic.cell8 case_logic + PLACED ( 16200 13500 ) N ;
    - u_logic.cell9 case_logic + PLACED ( 10800 16200 ) N ;
    - u_logic.cell10 case_logic + PLACED ( 16200 16200 ) N ;
    - u_logic.cell11 case_logic + PLACED ( 10800 24300 ) N ;
    - u_logic.cell12 case_logic + PLACED ( 16200 24300 ) N ;
    - u_logic.cell13 case_logic + PLACED ( 10800 27000 ) N ;
    - u_logic.cell14 case_logic + PLACED ( 16200 27000 ) N ;
    - u_logic.cell15 case_logic + PLACED ( 10800 29700 ) N ;
    - u_logic.cell16 case_logic + PLACED ( 16200 29700 ) N ;
    - u_logic.cell17 case_logic + PLACED ( 10800 32400 ) N ;
    - u_logic.cell18 case_logic + PLACED ( 16200 32400 ) N ;
    - u_logic.cell19 case_logic + PLACED ( 10800 37800 ) N ;
    - u_logic.cell20 case_logic + PLACED ( 16200 37800 ) N ;
    - u_logic.cell21 case_logic + PLACED ( 0 43200 ) N ;
    - u_logic.cell22 case_logic + PLACED ( 5400 43200 ) N ;
    - u_logic.cell23 case_logic + PLACED ( 16200 43200 ) N ;
    - u_logic.cell24 case_logic + PLACED ( 21600 43200 ) N ;
    - u_logic.cell25 case_logic + PLACED ( 0 45900 ) N ;
    - u_logic.cell26 case_logic + PLACED ( 5400 45900 ) N ;
    - u_logic.cell27 case_logic + PLACED ( 21600 45900 ) N ;
    - u_logic.cell28 case_logic + PLACED ( 0 51300 ) N ;
    - u_logic.cell29 case_logic + PLACED ( 5400 51300 ) N ;
    - u_logic.cell30 case_logic + PLACED ( 10800 51300 ) N ;
    - u_logic.cell31 case_logic + PLACED ( 16200 51300 ) N ;
    - u_logic.cell32 case_logic + PLACED ( 21600 51300 ) N ;
    - u_logic.cell33 case_logic + PLACED ( 10800 56700 ) N ;
    - u_logic.cell34 case_logic + PLACED ( 16200 56700 ) N ;
    - u_logic.cell35 case_logic + PLACED ( 10800 62100 ) N ;
    - u_logic.cell36 case_logic + PLACED ( 16200 62100 ) N ;
    - u_logic.cell37 case_logic + PLACED ( 10800 64800 ) N ;
    - u_logic.cell38 case_logic + PLACED ( 16200 64800 ) N ;
    - u_logic.cell39 case_logic + PLACED ( 10800 67500 ) N ;
END COMPONENTS
NETS 21 ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK ;
    - clock_leaf ( clock_root Y ) ( clock_gate CLK ) ( spare_g01_sdfh0 CLK ) ( spare_g02_sdfh0 CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( ring_clock_buffer A ) + USE CLOCK ;
    - ring_clock_leaf ( ring_clock_buffer Y ) ( spare_g00_sdfh0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( scan_enable_buffer A ) + USE SIGNAL ;
    - scan_enable ( scan_enable_buffer Y ) ( clock_gate SE ) ( spare_g00_sdfh0 SE ) ( spare_g01_sdfh0 SE ) ( spare_g02_sdfh0 SE ) + USE SIGNAL ;
    - gate_enable ( PIN rst_n ) ( clock_gate ENA ) + USE SIGNAL ;
    - gated_clock ( clock_gate GCLK ) ( u_core.flop CLK ) + USE CLOCK ;
    - ring_node_0 ( u_ring.node0 A ) + USE SIGNAL ;
    - ring_node_1 ( u_ring.node1 A ) + USE SIGNAL ;
    - ring_node_2 ( u_ring.node2 A ) + USE SIGNAL ;
    - ring_node_3 ( u_ring.node3 A ) + USE SIGNAL ;
    - spare_g00_low ( spare_g00_aoi0 A1 ) ( spare_g00_aoi0 A2 ) ( spare_g00_aoi0 B1 ) ( spare_g00_aoi0 B2 ) ( spare_g00_oai0 A1 ) ( spare_g00_oai0 A2 ) ( spare_g00_oai0 B1 ) ( spare_g00_oai0 B2 ) ( spare_g00_nand0 A ) ( spare_g00_nand0 B ) ( spare_g00_nand1 A ) ( spare_g00_nand1 B ) ( spare_g00_nor0 A ) ( spare_g00_nor0 B ) ( spare_g00_inv0 A ) ( spare_g00_inv1 A ) ( spare_g00_inv2 A ) ( spare_g00_nor1 A ) ( spare_g00_nor1 B ) ( spare_g00_buf0 A ) ( spare_g00_xor0 A ) ( spare_g00_xor0 B ) ( spare_g00_tielo0 L ) ( spare_g00_sdfh0 D ) + USE SIGNAL ;
    - scan_in[3] ( spare_g00_sdfh0 SI ) ( PIN scan_in[3] ) + USE SIGNAL ;
    - scan_out[3] ( spare_g00_sdfh0 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - spare_g01_low ( spare_g01_aoi0 A1 ) ( spare_g01_aoi0 A2 ) ( spare_g01_aoi0 B1 ) ( spare_g01_aoi0 B2 ) ( spare_g01_oai0 A1 ) ( spare_g01_oai0 A2 ) ( spare_g01_oai0 B1 ) ( spare_g01_oai0 B2 ) ( spare_g01_nand0 A ) ( spare_g01_nand0 B ) ( spare_g01_nand1 A ) ( spare_g01_nand1 B ) ( spare_g01_nor0 A ) ( spare_g01_nor0 B ) ( spare_g01_inv0 A ) ( spare_g01_inv1 A ) ( spare_g01_inv2 A ) ( spare_g01_nor1 A ) ( spare_g01_nor1 B ) ( spare_g01_buf0 A ) ( spare_g01_xor0 A ) ( spare_g01_xor0 B ) ( spare_g01_tielo0 L ) ( spare_g01_sdfh0 D ) + USE SIGNAL ;
    - scan_in[0] ( spare_g01_sdfh0 SI ) ( PIN scan_in[0] ) + USE SIGNAL ;
    - spare_chain_1 ( spare_g01_sdfh0 QN ) ( spare_g02_sdfh0 SI ) + USE SIGNAL ;
    - spare_g02_low ( spare_g02_aoi0 A1 ) ( spare_g02_aoi0 A2 ) ( spare_g02_aoi0 B1 ) ( spare_g02_aoi0 B2 ) ( spare_g02_oai0 A1 ) ( spare_g02_oai0 A2 ) ( spare_g02_oai0 B1 ) ( spare_g02_oai0 B2 ) ( spare_g02_nand0 A ) ( spare_g02_nand0 B ) ( spare_g02_nand1 A ) ( spare_g02_nand1 B ) ( spare_g02_nor0 A ) ( spare_g02_nor0 B ) ( spare_g02_inv0 A ) ( spare_g02_inv1 A ) ( spare_g02_inv2 A ) ( spare_g02_nor1 A ) ( spare_g02_nor1 B ) ( spare_g02_buf0 A ) ( spare_g02_xor0 A ) ( spare_g02_xor0 B ) ( spare_g02_tielo0 L ) ( spare_g02_sdfh0 D ) + USE SIGNAL ;
    - spare_chain_2 ( spare_g02_sdfh0 QN ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_g02_sdfh0 QN ) + USE SIGNAL ;
END NETS
END DESIGN
