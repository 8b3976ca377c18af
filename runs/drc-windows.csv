run,column,row
wsg_slice_eco,4,11
wsg_slice_eco,4,13
wsg_slice_eco,2,10
wsg_slice_eco,2,9
wsg_slice_eco,4,5
wsg_slice_eco,4,7
wsg_slice_eco,13,6
wsg_slice_eco,9,6
wsg_slice_eco,18,6
wsg_slice_eco,9,10
wsg_slice_eco,4,12
wsg_slice_eco,19,10
wsg_slice_eco,8,10
wsg_slice_eco,19,7
wsg_slice_eco,9,7
wsg_slice_eco,8,6
wsg_slice_eco,0,4
wsg_slice_eco,15,6
wsg_slice_eco,14,10
wsg_slice_eco,8,7
wsg_slice_eco,15,9
wsg_slice_eco,2,7
wsg_slice_eco,16,8
wsg_slice_eco,5,7
wsg_slice_eco,16,5
wsg_slice_eco,3,7
wsg_slice_eco,6,9
wsg_slice_eco,2,6
wsg_slice_eco,6,8
wsg_slice_eco,14,5
wsg_slice_eco,6,7
wsg_slice_eco,4,9
wsg_slice_eco,1,1
wsg_slice_eco,17,6
wsg_slice_eco,15,7
wsg_slice_eco,11,5
wsg_slice_eco,8,8
wsg_slice_eco,4,8
wsg_slice_eco,20,5
wsg_slice_eco,16,7
wsg_slice_eco,16,6
wsg_slice_eco,13,5
wsg_slice_eco,0,3
wsg_slice_eco,1,2
wsg_slice_eco,11,7
wsg_slice_eco,19,11
wsg_slice_eco,0,13
wsg_slice_eco,12,7
wsg_slice_eco,17,5
wsg_slice_eco,3,9
wsg_slice_eco,13,11
wsg_slice_eco,4,10
wsg_slice_eco,21,6
wsg_slice_eco,10,10
wsg_slice_eco,3,11
wsg_slice_eco,0,5
wsg_slice_eco,14,7
wsg_slice_eco,1,0
wsg_slice_eco,10,4
wsg_slice_eco,13,4
wsg_slice_eco,20,11
wsg_slice_eco,7,8
wsg_slice_eco,2,11
wsg_slice_eco,17,4
wsg_slice_eco,3,3
wsg_slice_eco,5,12
wsg_slice_eco,10,12
wsg_slice_eco,4,4
wsg_slice_eco,5,15
wsg_slice_eco,7,4
wsg_slice_eco,17,2
wsg_slice_eco,2,13
wsg_slice_eco,14,11
wsg_slice_eco,20,6
eco-drc-1,4,11
eco-drc-1,8,10
eco-drc-1,13,7
eco-drc-1,9,10
eco-drc-1,4,12
eco-drc-1,18,7
eco-drc-1,1,6
eco-drc-1,8,6
eco-drc-1,15,6
eco-drc-1,8,7
eco-drc-1,18,9
eco-drc-1,16,8
eco-drc-1,10,7
eco-drc-1,16,5
eco-drc-1,8,9
eco-drc-1,15,8
eco-drc-1,6,9
eco-drc-1,6,8
eco-drc-1,14,5
eco-drc-1,20,8
eco-drc-1,3,5
eco-drc-1,7,10
eco-drc-1,4,9
eco-drc-1,14,11
eco-drc-1,1,1
eco-drc-1,19,5
eco-drc-1,17,6
eco-drc-1,8,8
eco-drc-1,0,2
eco-drc-1,4,8
eco-drc-1,20,5
eco-drc-1,17,9
eco-drc-1,4,2
eco-drc-1,11,9
eco-drc-1,20,6
eco-drc-1,1,14
eco-drc-1,13,5
eco-drc-1,17,7
eco-drc-1,1,2
eco-drc-1,12,10
eco-drc-1,11,8
eco-drc-1,12,7
eco-drc-1,18,11
eco-drc-1,3,10
eco-drc-1,0,12
eco-drc-1,2,10
eco-drc-1,5,10
eco-drc-1,0,14
eco-drc-1,19,8
eco-drc-1,4,10
eco-drc-1,17,8
eco-drc-1,0,6
eco-drc-1,12,9
eco-drc-1,21,6
eco-drc-1,10,10
eco-drc-1,22,5
eco-drc-1,10,6
eco-drc-1,12,8
eco-drc-1,20,4
eco-drc-1,10,4
eco-drc-1,21,8
eco-drc-1,2,4
eco-drc-1,3,2
eco-drc-1,12,5
eco-drc-1,16,10
eco-drc-1,1,9
eco-drc-1,7,5
eco-drc-1,4,5
eco-drc-1,20,12
eco-drc-1,5,3
eco-drc-1,15,3
eco-drc-1,21,14
eco-drc-1,13,6
eco-drc-1,19,6
eco-drc-2,4,11
eco-drc-2,18,10
eco-drc-2,9,11
eco-drc-2,2,8
eco-drc-2,4,7
eco-drc-2,14,6
eco-drc-2,9,6
eco-drc-2,19,6
eco-drc-2,18,7
eco-drc-2,0,4
eco-drc-2,14,10
eco-drc-2,8,7
eco-drc-2,8,10
eco-drc-2,15,9
eco-drc-2,4,14
eco-drc-2,18,5
eco-drc-2,14,9
eco-drc-2,18,9
eco-drc-2,16,5
eco-drc-2,5,8
eco-drc-2,18,8
eco-drc-2,8,9
eco-drc-2,15,8
eco-drc-2,5,7
eco-drc-2,6,9
eco-drc-2,9,9
eco-drc-2,10,5
eco-drc-2,2,6
eco-drc-2,14,5
eco-drc-2,6,7
eco-drc-2,20,8
eco-drc-2,7,10
eco-drc-2,1,13
eco-drc-2,3,6
eco-drc-2,10,7
eco-drc-2,3,8
eco-drc-2,4,8
eco-drc-2,20,5
eco-drc-2,9,5
eco-drc-2,7,7
eco-drc-2,19,9
eco-drc-2,0,3
eco-drc-2,0,1
eco-drc-2,8,11
eco-drc-2,12,7
eco-drc-2,14,7
eco-drc-2,3,9
eco-drc-2,13,11
eco-drc-2,5,10
eco-drc-2,19,8
eco-drc-2,4,10
eco-drc-2,0,6
eco-drc-2,12,9
eco-drc-2,7,9
eco-drc-2,21,7
eco-drc-2,17,10
eco-drc-2,14,11
eco-drc-2,0,5
eco-drc-2,9,4
eco-drc-2,15,4
eco-drc-2,20,4
eco-drc-2,22,9
eco-drc-2,10,4
eco-drc-2,21,8
eco-drc-2,17,4
eco-drc-2,16,4
eco-drc-2,15,11
eco-drc-2,20,7
eco-drc-2,14,12
eco-drc-2,10,13
eco-drc-2,5,1
eco-drc-2,8,13
eco-drc-2,2,10
eco-drc-2,4,5
eco-drc-3,4,11
eco-drc-3,18,10
eco-drc-3,2,9
eco-drc-3,2,8
eco-drc-3,19,6
eco-drc-3,18,6
eco-drc-3,9,10
eco-drc-3,4,12
eco-drc-3,18,7
eco-drc-3,1,6
eco-drc-3,9,7
eco-drc-3,8,6
eco-drc-3,8,10
eco-drc-3,8,7
eco-drc-3,15,9
eco-drc-3,18,5
eco-drc-3,14,9
eco-drc-3,18,9
eco-drc-3,16,5
eco-drc-3,5,8
eco-drc-3,3,7
eco-drc-3,18,8
eco-drc-3,8,9
eco-drc-3,15,7
eco-drc-3,15,8
eco-drc-3,6,9
eco-drc-3,9,9
eco-drc-3,2,6
eco-drc-3,2,5
eco-drc-3,6,8
eco-drc-3,14,5
eco-drc-3,6,6
eco-drc-3,13,9
eco-drc-3,20,8
eco-drc-3,19,11
eco-drc-3,4,9
eco-drc-3,10,8
eco-drc-3,16,9
eco-drc-3,0,2
eco-drc-3,20,5
eco-drc-3,9,8
eco-drc-3,7,7
eco-drc-3,16,7
eco-drc-3,1,12
eco-drc-3,1,14
eco-drc-3,10,7
eco-drc-3,1,2
eco-drc-3,0,13
eco-drc-3,7,6
eco-drc-3,1,11
eco-drc-3,11,8
eco-drc-3,11,6
eco-drc-3,3,9
eco-drc-3,13,11
eco-drc-3,0,14
eco-drc-3,20,10
eco-drc-3,14,7
eco-drc-3,21,6
eco-drc-3,18,4
eco-drc-3,3,11
eco-drc-3,12,8
eco-drc-3,6,10
eco-drc-3,15,4
eco-drc-3,3,4
eco-drc-3,20,11
eco-drc-3,2,4
eco-drc-3,3,12
eco-drc-3,14,11
eco-drc-3,7,11
eco-drc-3,3,2
eco-drc-3,1,9
eco-drc-3,5,2
eco-drc-3,20,7
eco-drc-3,2,10
eco-drc-4,13,10
eco-drc-4,5,6
eco-drc-4,20,7
eco-drc-4,9,11
eco-drc-4,2,8
eco-drc-4,4,7
eco-drc-4,13,6
eco-drc-4,14,6
eco-drc-4,9,6
eco-drc-4,18,6
eco-drc-4,19,10
eco-drc-4,18,7
eco-drc-4,4,11
eco-drc-4,9,7
eco-drc-4,8,6
eco-drc-4,0,4
eco-drc-4,14,10
eco-drc-4,4,14
eco-drc-4,18,9
eco-drc-4,16,8
eco-drc-4,5,8
eco-drc-4,3,7
eco-drc-4,15,5
eco-drc-4,18,10
eco-drc-4,15,8
eco-drc-4,2,6
eco-drc-4,2,5
eco-drc-4,6,8
eco-drc-4,14,5
eco-drc-4,6,6
eco-drc-4,13,9
eco-drc-4,7,10
eco-drc-4,6,5
eco-drc-4,5,5
eco-drc-4,8,10
eco-drc-4,19,5
eco-drc-4,3,6
eco-drc-4,3,8
eco-drc-4,16,9
eco-drc-4,0,2
eco-drc-4,20,5
eco-drc-4,7,7
eco-drc-4,4,2
eco-drc-4,19,9
eco-drc-4,1,12
eco-drc-4,5,7
eco-drc-4,0,3
eco-drc-4,1,2
eco-drc-4,8,5
eco-drc-4,12,10
eco-drc-4,7,6
eco-drc-4,8,11
eco-drc-4,11,8
eco-drc-4,18,11
eco-drc-4,0,6
eco-drc-4,12,9
eco-drc-4,15,7
eco-drc-4,7,9
eco-drc-4,18,4
eco-drc-4,1,0
eco-drc-4,0,15
eco-drc-4,20,4
eco-drc-4,6,4
eco-drc-4,20,11
eco-drc-4,3,3
eco-drc-4,15,12
eco-drc-4,18,12
eco-drc-4,19,11
eco-drc-4,10,11
eco-drc-4,8,12
eco-drc-4,14,3
eco-drc-4,7,13
eco-drc-4,10,7
eco-drc-4,4,6
eco-drc-5,5,6
eco-drc-5,4,11
eco-drc-5,2,9
eco-drc-5,4,5
eco-drc-5,9,11
eco-drc-5,14,6
eco-drc-5,19,6
eco-drc-5,18,6
eco-drc-5,13,7
eco-drc-5,4,12
eco-drc-5,19,10
eco-drc-5,15,6
eco-drc-5,4,13
eco-drc-5,14,10
eco-drc-5,15,9
eco-drc-5,14,9
eco-drc-5,18,9
eco-drc-5,16,5
eco-drc-5,3,7
eco-drc-5,15,5
eco-drc-5,15,8
eco-drc-5,6,9
eco-drc-5,9,9
eco-drc-5,18,10
eco-drc-5,6,8
eco-drc-5,20,9
eco-drc-5,13,9
eco-drc-5,20,8
eco-drc-5,3,5
eco-drc-5,7,10
eco-drc-5,13,8
eco-drc-5,5,5
eco-drc-5,19,5
eco-drc-5,10,8
eco-drc-5,5,7
eco-drc-5,11,5
eco-drc-5,16,6
eco-drc-5,19,9
eco-drc-5,11,9
eco-drc-5,1,14
eco-drc-5,0,3
eco-drc-5,17,7
eco-drc-5,1,2
eco-drc-5,0,13
eco-drc-5,12,10
eco-drc-5,15,7
eco-drc-5,7,6
eco-drc-5,1,11
eco-drc-5,11,8
eco-drc-5,3,10
eco-drc-5,0,6
eco-drc-5,7,9
eco-drc-5,18,4
eco-drc-5,9,4
eco-drc-5,22,5
eco-drc-5,0,15
eco-drc-5,10,7
eco-drc-5,22,9
eco-drc-5,20,11
eco-drc-5,1,3
eco-drc-5,22,8
eco-drc-5,22,6
eco-drc-5,17,11
eco-drc-5,1,7
eco-drc-5,21,9
eco-drc-5,20,13
eco-drc-5,22,10
eco-drc-5,20,7
eco-drc-5,5,15
eco-drc-5,14,0
eco-drc-5,11,3
eco-drc-5,0,7
eco-drc-5,20,6
eco-drc-5,2,10
eco-drc-6,13,10
eco-drc-6,5,6
eco-drc-6,20,6
eco-drc-6,2,9
eco-drc-6,2,8
eco-drc-6,14,6
eco-drc-6,9,6
eco-drc-6,19,10
eco-drc-6,1,6
eco-drc-6,0,4
eco-drc-6,15,6
eco-drc-6,8,7
eco-drc-6,8,10
eco-drc-6,2,7
eco-drc-6,10,9
eco-drc-6,5,8
eco-drc-6,3,7
eco-drc-6,8,9
eco-drc-6,2,6
eco-drc-6,2,5
eco-drc-6,14,5
eco-drc-6,20,9
eco-drc-6,6,6
eco-drc-6,5,7
eco-drc-6,6,7
eco-drc-6,20,8
eco-drc-6,3,5
eco-drc-6,7,10
eco-drc-6,13,8
eco-drc-6,4,9
eco-drc-6,5,5
eco-drc-6,19,5
eco-drc-6,10,8
eco-drc-6,3,8
eco-drc-6,15,7
eco-drc-6,16,9
eco-drc-6,4,8
eco-drc-6,17,9
eco-drc-6,4,2
eco-drc-6,16,6
eco-drc-6,11,9
eco-drc-6,17,7
eco-drc-6,1,11
eco-drc-6,3,10
eco-drc-6,0,12
eco-drc-6,4,6
eco-drc-6,13,11
eco-drc-6,20,10
eco-drc-6,0,6
eco-drc-6,10,10
eco-drc-6,3,11
eco-drc-6,5,4
eco-drc-6,14,4
eco-drc-6,1,0
eco-drc-6,15,4
eco-drc-6,0,11
eco-drc-6,14,7
eco-drc-6,21,8
eco-drc-6,8,4
eco-drc-6,22,8
eco-drc-6,7,8
eco-drc-6,2,11
eco-drc-6,3,3
eco-drc-6,1,9
eco-drc-6,20,12
eco-drc-6,5,14
eco-drc-6,20,3
eco-drc-6,4,4
eco-drc-6,15,3
eco-drc-6,4,15
eco-drc-6,13,14
eco-drc-6,14,3
eco-drc-6,14,11
eco-drc-6,20,7
eco-drc-7,15,7
eco-drc-7,10,7
eco-drc-7,2,8
eco-drc-7,13,6
eco-drc-7,14,6
eco-drc-7,9,6
eco-drc-7,13,7
eco-drc-7,9,10
eco-drc-7,4,12
eco-drc-7,19,10
eco-drc-7,19,7
eco-drc-7,18,7
eco-drc-7,4,6
eco-drc-7,1,6
eco-drc-7,9,7
eco-drc-7,0,4
eco-drc-7,15,6
eco-drc-7,14,10
eco-drc-7,8,7
eco-drc-7,16,8
eco-drc-7,3,7
eco-drc-7,18,8
eco-drc-7,4,3
eco-drc-7,14,7
eco-drc-7,15,8
eco-drc-7,6,9
eco-drc-7,1,5
eco-drc-7,2,5
eco-drc-7,13,9
eco-drc-7,6,5
eco-drc-7,4,9
eco-drc-7,3,6
eco-drc-7,17,6
eco-drc-7,0,2
eco-drc-7,4,4
eco-drc-7,4,8
eco-drc-7,20,5
eco-drc-7,9,5
eco-drc-7,16,6
eco-drc-7,19,9
eco-drc-7,11,9
eco-drc-7,1,14
eco-drc-7,13,5
eco-drc-7,0,3
eco-drc-7,17,7
eco-drc-7,14,11
eco-drc-7,1,2
eco-drc-7,0,13
eco-drc-7,0,1
eco-drc-7,11,8
eco-drc-7,12,7
eco-drc-7,5,9
eco-drc-7,18,11
eco-drc-7,11,6
eco-drc-7,3,10
eco-drc-7,20,10
eco-drc-7,20,7
eco-drc-7,17,8
eco-drc-7,12,9
eco-drc-7,7,9
eco-drc-7,21,7
eco-drc-7,9,4
eco-drc-7,12,6
eco-drc-7,12,8
eco-drc-7,22,8
eco-drc-7,7,8
eco-drc-7,11,10
eco-drc-7,2,10
eco-drc-7,13,3
eco-drc-7,8,13
eco-drc-7,3,0
eco-drc-7,21,12
eco-drc-7,10,6
eco-drc-7,9,11
eco-drc-8,13,10
eco-drc-8,4,11
eco-drc-8,18,6
eco-drc-8,9,10
eco-drc-8,19,10
eco-drc-8,19,7
eco-drc-8,18,7
eco-drc-8,1,6
eco-drc-8,9,7
eco-drc-8,15,9
eco-drc-8,4,14
eco-drc-8,14,9
eco-drc-8,4,13
eco-drc-8,3,7
eco-drc-8,18,8
eco-drc-8,4,3
eco-drc-8,15,5
eco-drc-8,6,9
eco-drc-8,1,4
eco-drc-8,2,6
eco-drc-8,6,8
eco-drc-8,14,5
eco-drc-8,6,6
eco-drc-8,18,10
eco-drc-8,6,7
eco-drc-8,13,9
eco-drc-8,3,5
eco-drc-8,5,5
eco-drc-8,1,13
eco-drc-8,1,1
eco-drc-8,19,5
eco-drc-8,3,6
eco-drc-8,3,8
eco-drc-8,17,6
eco-drc-8,15,7
eco-drc-8,8,8
eco-drc-8,0,2
eco-drc-8,14,8
eco-drc-8,4,8
eco-drc-8,16,7
eco-drc-8,11,9
eco-drc-8,17,7
eco-drc-8,1,2
eco-drc-8,7,6
eco-drc-8,8,11
eco-drc-8,4,6
eco-drc-8,0,12
eco-drc-8,5,10
eco-drc-8,19,8
eco-drc-8,0,6
eco-drc-8,10,10
eco-drc-8,18,4
eco-drc-8,3,11
eco-drc-8,17,10
eco-drc-8,9,4
eco-drc-8,19,4
eco-drc-8,14,11
eco-drc-8,14,4
eco-drc-8,1,0
eco-drc-8,6,4
eco-drc-8,21,8
eco-drc-8,1,3
eco-drc-8,0,0
eco-drc-8,3,12
eco-drc-8,7,8
eco-drc-8,12,11
eco-drc-8,1,10
eco-drc-8,20,6
eco-drc-8,12,5
eco-drc-8,18,13
eco-drc-8,13,12
eco-drc-8,13,15
eco-drc-8,9,11
eco-drc-8,9,6
eco-drc-9,13,10
eco-drc-9,5,6
eco-drc-9,4,7
eco-drc-9,18,6
eco-drc-9,9,10
eco-drc-9,18,7
eco-drc-9,1,6
eco-drc-9,0,4
eco-drc-9,15,6
eco-drc-9,14,10
eco-drc-9,18,5
eco-drc-9,18,9
eco-drc-9,19,11
eco-drc-9,16,8
eco-drc-9,3,7
eco-drc-9,18,8
eco-drc-9,4,3
eco-drc-9,15,5
eco-drc-9,6,9
eco-drc-9,1,5
eco-drc-9,1,4
eco-drc-9,9,9
eco-drc-9,10,5
eco-drc-9,4,6
eco-drc-9,2,5
eco-drc-9,6,6
eco-drc-9,3,5
eco-drc-9,4,9
eco-drc-9,1,13
eco-drc-9,1,1
eco-drc-9,3,6
eco-drc-9,10,8
eco-drc-9,3,8
eco-drc-9,11,5
eco-drc-9,4,4
eco-drc-9,8,8
eco-drc-9,14,8
eco-drc-9,4,8
eco-drc-9,9,5
eco-drc-9,17,9
eco-drc-9,7,7
eco-drc-9,16,6
eco-drc-9,11,9
eco-drc-9,13,5
eco-drc-9,1,2
eco-drc-9,14,11
eco-drc-9,11,7
eco-drc-9,8,5
eco-drc-9,18,11
eco-drc-9,11,6
eco-drc-9,3,9
eco-drc-9,5,10
eco-drc-9,10,10
eco-drc-9,3,11
eco-drc-9,17,10
eco-drc-9,9,4
eco-drc-9,20,7
eco-drc-9,5,4
eco-drc-9,15,10
eco-drc-9,12,8
eco-drc-9,0,15
eco-drc-9,15,4
eco-drc-9,2,4
eco-drc-9,22,8
eco-drc-9,11,10
eco-drc-9,15,12
eco-drc-9,5,2
eco-drc-9,20,6
eco-drc-9,13,3
eco-drc-9,21,9
eco-drc-9,7,4
eco-drc-9,17,12
eco-drc-9,10,6
eco-drc-9,4,5
eco-drc-10,4,11
eco-drc-10,18,10
eco-drc-10,10,6
eco-drc-10,2,9
eco-drc-10,4,5
eco-drc-10,9,11
eco-drc-10,14,6
eco-drc-10,9,6
eco-drc-10,13,7
eco-drc-10,9,10
eco-drc-10,19,7
eco-drc-10,18,7
eco-drc-10,8,10
eco-drc-10,15,6
eco-drc-10,14,10
eco-drc-10,8,7
eco-drc-10,2,7
eco-drc-10,10,9
eco-drc-10,14,9
eco-drc-10,18,9
eco-drc-10,3,7
eco-drc-10,18,8
eco-drc-10,15,5
eco-drc-10,15,7
eco-drc-10,8,9
eco-drc-10,15,8
eco-drc-10,1,4
eco-drc-10,10,5
eco-drc-10,2,6
eco-drc-10,6,6
eco-drc-10,13,9
eco-drc-10,13,8
eco-drc-10,4,9
eco-drc-10,1,1
eco-drc-10,19,11
eco-drc-10,10,8
eco-drc-10,17,6
eco-drc-10,8,8
eco-drc-10,9,5
eco-drc-10,16,7
eco-drc-10,16,6
eco-drc-10,19,9
eco-drc-10,11,9
eco-drc-10,13,5
eco-drc-10,0,3
eco-drc-10,10,7
eco-drc-10,17,7
eco-drc-10,8,5
eco-drc-10,12,10
eco-drc-10,7,6
eco-drc-10,8,11
eco-drc-10,11,8
eco-drc-10,5,9
eco-drc-10,13,11
eco-drc-10,0,14
eco-drc-10,4,10
eco-drc-10,4,6
eco-drc-10,20,10
eco-drc-10,12,9
eco-drc-10,18,4
eco-drc-10,12,8
eco-drc-10,0,15
eco-drc-10,15,4
eco-drc-10,1,3
eco-drc-10,7,8
eco-drc-10,5,12
eco-drc-10,20,12
eco-drc-10,14,7
eco-drc-10,5,1
eco-drc-10,14,3
eco-drc-10,16,12
eco-drc-10,17,2
eco-drc-10,4,4
eco-drc-10,2,10
eco-drc-11,13,10
eco-drc-11,4,11
eco-drc-11,2,9
eco-drc-11,4,7
eco-drc-11,14,6
eco-drc-11,19,6
eco-drc-11,13,7
eco-drc-11,9,10
eco-drc-11,19,7
eco-drc-11,1,6
eco-drc-11,15,6
eco-drc-11,14,10
eco-drc-11,4,13
eco-drc-11,2,7
eco-drc-11,10,9
eco-drc-11,14,9
eco-drc-11,18,9
eco-drc-11,16,8
eco-drc-11,16,5
eco-drc-11,18,8
eco-drc-11,15,5
eco-drc-11,15,8
eco-drc-11,10,5
eco-drc-11,8,10
eco-drc-11,2,6
eco-drc-11,2,5
eco-drc-11,14,5
eco-drc-11,20,9
eco-drc-11,6,6
eco-drc-11,6,7
eco-drc-11,13,9
eco-drc-11,7,10
eco-drc-11,6,5
eco-drc-11,1,1
eco-drc-11,19,11
eco-drc-11,10,8
eco-drc-11,11,5
eco-drc-11,16,9
eco-drc-11,4,8
eco-drc-11,1,12
eco-drc-11,11,9
eco-drc-11,1,14
eco-drc-11,0,1
eco-drc-11,1,11
eco-drc-11,8,11
eco-drc-11,10,7
eco-drc-11,17,5
eco-drc-11,11,6
eco-drc-11,3,9
eco-drc-11,0,12
eco-drc-11,5,10
eco-drc-11,20,10
eco-drc-11,21,6
eco-drc-11,21,7
eco-drc-11,18,4
eco-drc-11,17,10
eco-drc-11,4,6
eco-drc-11,0,5
eco-drc-11,20,4
eco-drc-11,3,12
eco-drc-11,4,1
eco-drc-11,2,11
eco-drc-11,3,14
eco-drc-11,17,11
eco-drc-11,1,7
eco-drc-11,20,12
eco-drc-11,20,3
eco-drc-11,4,4
eco-drc-11,5,2
eco-drc-11,14,12
eco-drc-11,3,1
eco-drc-11,7,4
eco-drc-11,20,7
eco-drc-11,10,6
eco-drc-12,4,13
eco-drc-12,8,10
eco-drc-12,18,6
eco-drc-12,13,7
eco-drc-12,9,10
eco-drc-12,19,10
eco-drc-12,19,7
eco-drc-12,9,7
eco-drc-12,0,4
eco-drc-12,15,6
eco-drc-12,14,10
eco-drc-12,10,9
eco-drc-12,14,7
eco-drc-12,4,14
eco-drc-12,5,8
eco-drc-12,3,7
eco-drc-12,18,8
eco-drc-12,4,3
eco-drc-12,6,9
eco-drc-12,1,5
eco-drc-12,9,9
eco-drc-12,10,5
eco-drc-12,14,5
eco-drc-12,20,6
eco-drc-12,20,9
eco-drc-12,6,6
eco-drc-12,13,9
eco-drc-12,20,8
eco-drc-12,13,8
eco-drc-12,4,9
eco-drc-12,1,1
eco-drc-12,3,6
eco-drc-12,10,8
eco-drc-12,3,8
eco-drc-12,2,10
eco-drc-12,11,5
eco-drc-12,17,9
eco-drc-12,16,7
eco-drc-12,16,6
eco-drc-12,19,9
eco-drc-12,1,12
eco-drc-12,11,9
eco-drc-12,0,3
eco-drc-12,1,2
eco-drc-12,0,13
eco-drc-12,10,6
eco-drc-12,11,6
eco-drc-12,3,10
eco-drc-12,0,12
eco-drc-12,0,14
eco-drc-12,12,9
eco-drc-12,21,6
eco-drc-12,3,11
eco-drc-12,22,5
eco-drc-12,15,10
eco-drc-12,1,0
eco-drc-12,4,7
eco-drc-12,0,15
eco-drc-12,6,4
eco-drc-12,22,9
eco-drc-12,1,10
eco-drc-12,11,10
eco-drc-12,22,6
eco-drc-12,15,11
eco-drc-12,11,4
eco-drc-12,18,3
eco-drc-12,20,13
eco-drc-12,13,6
eco-drc-12,10,2
eco-drc-12,18,2
eco-drc-12,15,1
eco-drc-12,17,1
eco-drc-12,14,6
eco-drc-12,9,6
eco-drc-13,13,10
eco-drc-13,5,6
eco-drc-13,10,6
eco-drc-13,9,11
eco-drc-13,19,6
eco-drc-13,9,10
eco-drc-13,19,10
eco-drc-13,1,6
eco-drc-13,8,6
eco-drc-13,0,4
eco-drc-13,15,9
eco-drc-13,2,7
eco-drc-13,4,11
eco-drc-13,16,8
eco-drc-13,5,8
eco-drc-13,4,3
eco-drc-13,15,5
eco-drc-13,15,8
eco-drc-13,1,5
eco-drc-13,9,9
eco-drc-13,10,5
eco-drc-13,20,9
eco-drc-13,6,6
eco-drc-13,4,13
eco-drc-13,20,8
eco-drc-13,3,5
eco-drc-13,5,5
eco-drc-13,1,13
eco-drc-13,10,8
eco-drc-13,3,8
eco-drc-13,17,6
eco-drc-13,8,8
eco-drc-13,20,5
eco-drc-13,16,7
eco-drc-13,18,10
eco-drc-13,16,6
eco-drc-13,19,9
eco-drc-13,11,9
eco-drc-13,1,14
eco-drc-13,13,5
eco-drc-13,17,7
eco-drc-13,1,2
eco-drc-13,11,7
eco-drc-13,0,1
eco-drc-13,7,6
eco-drc-13,8,10
eco-drc-13,8,11
eco-drc-13,11,8
eco-drc-13,18,11
eco-drc-13,17,5
eco-drc-13,0,12
eco-drc-13,0,14
eco-drc-13,20,10
eco-drc-13,21,6
eco-drc-13,21,7
eco-drc-13,18,4
eco-drc-13,5,7
eco-drc-13,3,11
eco-drc-13,17,10
eco-drc-13,20,4
eco-drc-13,5,11
eco-drc-13,3,12
eco-drc-13,7,11
eco-drc-13,1,10
eco-drc-13,3,13
eco-drc-13,3,3
eco-drc-13,22,6
eco-drc-13,10,7
eco-drc-13,10,12
eco-drc-13,15,2
eco-drc-13,19,0
eco-drc-13,13,0
eco-drc-13,14,11
eco-drc-13,20,7
eco-drc-14,5,7
eco-drc-14,15,7
eco-drc-14,19,6
eco-drc-14,18,6
eco-drc-14,13,7
eco-drc-14,4,12
eco-drc-14,1,6
eco-drc-14,9,7
eco-drc-14,15,6
eco-drc-14,15,9
eco-drc-14,2,7
eco-drc-14,18,5
eco-drc-14,4,6
eco-drc-14,14,9
eco-drc-14,18,9
eco-drc-14,16,8
eco-drc-14,5,8
eco-drc-14,3,7
eco-drc-14,8,9
eco-drc-14,10,5
eco-drc-14,2,6
eco-drc-14,6,8
eco-drc-14,6,6
eco-drc-14,4,4
eco-drc-14,13,9
eco-drc-14,7,10
eco-drc-14,1,13
eco-drc-14,1,1
eco-drc-14,11,5
eco-drc-14,4,8
eco-drc-14,20,5
eco-drc-14,9,5
eco-drc-14,17,9
eco-drc-14,4,2
eco-drc-14,14,11
eco-drc-14,19,9
eco-drc-14,11,9
eco-drc-14,13,5
eco-drc-14,0,3
eco-drc-14,17,7
eco-drc-14,8,5
eco-drc-14,0,13
eco-drc-14,0,1
eco-drc-14,12,10
eco-drc-14,1,11
eco-drc-14,20,6
eco-drc-14,3,9
eco-drc-14,0,12
eco-drc-14,19,8
eco-drc-14,4,10
eco-drc-14,0,6
eco-drc-14,12,9
eco-drc-14,21,6
eco-drc-14,7,9
eco-drc-14,17,10
eco-drc-14,9,4
eco-drc-14,2,8
eco-drc-14,0,15
eco-drc-14,0,11
eco-drc-14,3,4
eco-drc-14,7,8
eco-drc-14,12,11
eco-drc-14,17,4
eco-drc-14,3,13
eco-drc-14,11,10
eco-drc-14,17,11
eco-drc-14,15,12
eco-drc-14,13,6
eco-drc-14,13,13
eco-drc-14,8,2
eco-drc-14,9,2
eco-drc-14,22,14
eco-drc-14,14,6
eco-drc-14,9,6
eco-drc-15,5,6
eco-drc-15,4,11
eco-drc-15,9,11
eco-drc-15,2,8
eco-drc-15,4,7
eco-drc-15,14,6
eco-drc-15,19,6
eco-drc-15,18,6
eco-drc-15,19,10
eco-drc-15,19,7
eco-drc-15,1,6
eco-drc-15,9,7
eco-drc-15,4,13
eco-drc-15,8,6
eco-drc-15,15,6
eco-drc-15,2,7
eco-drc-15,10,9
eco-drc-15,4,14
eco-drc-15,18,5
eco-drc-15,16,8
eco-drc-15,4,3
eco-drc-15,15,5
eco-drc-15,8,9
eco-drc-15,18,10
eco-drc-15,9,9
eco-drc-15,6,8
eco-drc-15,20,9
eco-drc-15,6,7
eco-drc-15,7,10
eco-drc-15,5,5
eco-drc-15,1,13
eco-drc-15,19,5
eco-drc-15,3,6
eco-drc-15,17,6
eco-drc-15,5,7
eco-drc-15,4,8
eco-drc-15,20,5
eco-drc-15,17,9
eco-drc-15,4,2
eco-drc-15,16,7
eco-drc-15,16,6
eco-drc-15,1,2
eco-drc-15,11,7
eco-drc-15,8,5
eco-drc-15,0,13
eco-drc-15,15,7
eco-drc-15,0,1
eco-drc-15,7,6
eco-drc-15,1,11
eco-drc-15,11,8
eco-drc-15,17,5
eco-drc-15,0,12
eco-drc-15,0,14
eco-drc-15,4,10
eco-drc-15,21,6
eco-drc-15,9,4
eco-drc-15,19,11
eco-drc-15,14,4
eco-drc-15,12,8
eco-drc-15,0,15
eco-drc-15,0,11
eco-drc-15,3,4
eco-drc-15,21,8
eco-drc-15,5,11
eco-drc-15,3,13
eco-drc-15,20,3
eco-drc-15,1,15
eco-drc-15,4,4
eco-drc-15,10,3
eco-drc-15,1,8
eco-drc-15,21,9
eco-drc-15,21,4
eco-drc-15,14,11
eco-drc-15,20,7
eco-drc-16,5,6
eco-drc-16,4,11
eco-drc-16,18,6
eco-drc-16,9,10
eco-drc-16,4,12
eco-drc-16,19,10
eco-drc-16,19,7
eco-drc-16,18,7
eco-drc-16,1,6
eco-drc-16,8,6
eco-drc-16,0,4
eco-drc-16,15,6
eco-drc-16,4,13
eco-drc-16,8,7
eco-drc-16,15,9
eco-drc-16,2,7
eco-drc-16,4,14
eco-drc-16,16,8
eco-drc-16,6,9
eco-drc-16,2,5
eco-drc-16,20,9
eco-drc-16,6,6
eco-drc-16,13,9
eco-drc-16,5,7
eco-drc-16,3,5
eco-drc-16,7,10
eco-drc-16,13,8
eco-drc-16,6,5
eco-drc-16,5,5
eco-drc-16,1,13
eco-drc-16,17,6
eco-drc-16,8,8
eco-drc-16,14,8
eco-drc-16,9,8
eco-drc-16,19,11
eco-drc-16,17,9
eco-drc-16,7,7
eco-drc-16,4,2
eco-drc-16,16,7
eco-drc-16,16,6
eco-drc-16,11,9
eco-drc-16,13,5
eco-drc-16,8,5
eco-drc-16,0,13
eco-drc-16,0,1
eco-drc-16,10,7
eco-drc-16,12,10
eco-drc-16,7,6
eco-drc-16,8,11
eco-drc-16,11,8
eco-drc-16,12,7
eco-drc-16,18,11
eco-drc-16,0,12
eco-drc-16,17,8
eco-drc-16,0,6
eco-drc-16,12,9
eco-drc-16,4,6
eco-drc-16,18,4
eco-drc-16,17,10
eco-drc-16,14,4
eco-drc-16,15,10
eco-drc-16,6,10
eco-drc-16,0,11
eco-drc-16,7,11
eco-drc-16,2,11
eco-drc-16,17,11
eco-drc-16,22,4
eco-drc-16,4,4
eco-drc-16,1,15
eco-drc-16,5,2
eco-drc-16,15,15
eco-drc-16,8,1
eco-drc-16,20,7
eco-drc-16,2,8
eco-drc-17,5,6
eco-drc-17,4,11
eco-drc-17,2,9
eco-drc-17,4,7
eco-drc-17,9,6
eco-drc-17,13,7
eco-drc-17,9,10
eco-drc-17,4,12
eco-drc-17,19,10
eco-drc-17,19,7
eco-drc-17,18,7
eco-drc-17,1,6
eco-drc-17,18,10
eco-drc-17,8,6
eco-drc-17,8,7
eco-drc-17,15,9
eco-drc-17,4,14
eco-drc-17,18,9
eco-drc-17,15,8
eco-drc-17,1,5
eco-drc-17,1,4
eco-drc-17,9,9
eco-drc-17,2,6
eco-drc-17,5,7
eco-drc-17,2,5
eco-drc-17,20,8
eco-drc-17,7,10
eco-drc-17,13,8
eco-drc-17,5,5
eco-drc-17,1,13
eco-drc-17,3,8
eco-drc-17,11,5
eco-drc-17,16,9
eco-drc-17,8,8
eco-drc-17,15,7
eco-drc-17,4,8
eco-drc-17,20,5
eco-drc-17,9,8
eco-drc-17,7,7
eco-drc-17,16,6
eco-drc-17,19,9
eco-drc-17,1,12
eco-drc-17,13,5
eco-drc-17,0,3
eco-drc-17,17,7
eco-drc-17,14,7
eco-drc-17,0,13
eco-drc-17,0,1
eco-drc-17,12,10
eco-drc-17,7,6
eco-drc-17,5,9
eco-drc-17,13,11
eco-drc-17,0,6
eco-drc-17,7,9
eco-drc-17,10,10
eco-drc-17,0,5
eco-drc-17,4,4
eco-drc-17,12,6
eco-drc-17,15,10
eco-drc-17,6,10
eco-drc-17,20,4
eco-drc-17,21,5
eco-drc-17,3,4
eco-drc-17,5,11
eco-drc-17,22,8
eco-drc-17,3,14
eco-drc-17,17,11
eco-drc-17,14,11
eco-drc-17,22,4
eco-drc-17,13,3
eco-drc-17,21,9
eco-drc-17,4,15
eco-drc-17,20,6
eco-drc-17,2,10
eco-drc-18,4,11
eco-drc-18,4,13
eco-drc-18,20,6
eco-drc-18,2,10
eco-drc-18,10,6
eco-drc-18,9,11
eco-drc-18,4,7
eco-drc-18,14,6
eco-drc-18,9,6
eco-drc-18,19,6
eco-drc-18,13,7
eco-drc-18,4,12
eco-drc-18,18,10
eco-drc-18,19,10
eco-drc-18,8,7
eco-drc-18,2,7
eco-drc-18,14,9
eco-drc-18,18,9
eco-drc-18,16,8
eco-drc-18,3,7
eco-drc-18,4,3
eco-drc-18,15,5
eco-drc-18,1,5
eco-drc-18,8,10
eco-drc-18,9,9
eco-drc-18,10,5
eco-drc-18,2,6
eco-drc-18,2,5
eco-drc-18,6,7
eco-drc-18,4,9
eco-drc-18,6,5
eco-drc-18,5,5
eco-drc-18,19,5
eco-drc-18,11,5
eco-drc-18,5,7
eco-drc-18,0,2
eco-drc-18,4,8
eco-drc-18,20,5
eco-drc-18,9,8
eco-drc-18,17,9
eco-drc-18,4,2
eco-drc-18,19,9
eco-drc-18,11,9
eco-drc-18,1,2
eco-drc-18,11,7
eco-drc-18,15,7
eco-drc-18,8,5
eco-drc-18,7,6
eco-drc-18,1,11
eco-drc-18,11,8
eco-drc-18,5,9
eco-drc-18,0,12
eco-drc-18,5,10
eco-drc-18,0,14
eco-drc-18,4,10
eco-drc-18,20,10
eco-drc-18,4,6
eco-drc-18,0,6
eco-drc-18,12,9
eco-drc-18,21,6
eco-drc-18,21,7
eco-drc-18,18,4
eco-drc-18,19,4
eco-drc-18,14,4
eco-drc-18,5,11
eco-drc-18,20,11
eco-drc-18,3,12
eco-drc-18,4,4
eco-drc-18,3,3
eco-drc-18,22,4
eco-drc-18,21,9
eco-drc-18,21,13
eco-drc-18,14,11
eco-drc-18,20,7
eco-drc-19,13,10
eco-drc-19,5,6
eco-drc-19,13,6
eco-drc-19,13,7
eco-drc-19,9,10
eco-drc-19,19,7
eco-drc-19,18,7
eco-drc-19,1,6
eco-drc-19,8,6
eco-drc-19,0,4
eco-drc-19,15,6
eco-drc-19,8,7
eco-drc-19,4,11
eco-drc-19,4,14
eco-drc-19,16,5
eco-drc-19,4,3
eco-drc-19,8,9
eco-drc-19,9,9
eco-drc-19,2,5
eco-drc-19,14,5
eco-drc-19,20,9
eco-drc-19,6,6
eco-drc-19,13,9
eco-drc-19,8,10
eco-drc-19,20,8
eco-drc-19,3,5
eco-drc-19,7,10
eco-drc-19,13,8
eco-drc-19,4,9
eco-drc-19,1,13
eco-drc-19,14,8
eco-drc-19,20,5
eco-drc-19,9,8
eco-drc-19,9,5
eco-drc-19,15,7
eco-drc-19,17,9
eco-drc-19,16,6
eco-drc-19,17,7
eco-drc-19,11,7
eco-drc-19,8,5
eco-drc-19,1,11
eco-drc-19,8,11
eco-drc-19,18,11
eco-drc-19,17,5
eco-drc-19,11,6
eco-drc-19,4,6
eco-drc-19,5,10
eco-drc-19,19,8
eco-drc-19,20,10
eco-drc-19,0,6
eco-drc-19,10,10
eco-drc-19,9,4
eco-drc-19,19,12
eco-drc-19,0,11
eco-drc-19,6,4
eco-drc-19,3,4
eco-drc-19,14,11
eco-drc-19,5,11
eco-drc-19,3,14
eco-drc-19,3,13
eco-drc-19,16,4
eco-drc-19,16,10
eco-drc-19,22,6
eco-drc-19,5,14
eco-drc-19,20,3
eco-drc-19,14,12
eco-drc-19,15,13
eco-drc-19,2,10
eco-drc-19,13,13
eco-drc-19,8,13
eco-drc-19,22,10
eco-drc-19,13,15
eco-drc-19,10,6
eco-drc-19,4,5
eco-drc-20,13,10
eco-drc-20,4,13
eco-drc-20,4,7
eco-drc-20,13,6
eco-drc-20,14,6
eco-drc-20,19,6
eco-drc-20,13,7
eco-drc-20,19,10
eco-drc-20,18,7
eco-drc-20,1,6
eco-drc-20,9,7
eco-drc-20,14,10
eco-drc-20,8,10
eco-drc-20,15,9
eco-drc-20,10,9
eco-drc-20,18,5
eco-drc-20,18,9
eco-drc-20,16,8
eco-drc-20,5,8
eco-drc-20,18,8
eco-drc-20,15,5
eco-drc-20,8,9
eco-drc-20,15,8
eco-drc-20,5,7
eco-drc-20,2,6
eco-drc-20,2,5
eco-drc-20,6,8
eco-drc-20,6,7
eco-drc-20,7,10
eco-drc-20,4,9
eco-drc-20,5,5
eco-drc-20,3,6
eco-drc-20,10,8
eco-drc-20,3,8
eco-drc-20,4,4
eco-drc-20,17,6
eco-drc-20,4,8
eco-drc-20,9,5
eco-drc-20,4,2
eco-drc-20,16,7
eco-drc-20,1,14
eco-drc-20,13,5
eco-drc-20,8,5
eco-drc-20,0,1
eco-drc-20,1,11
eco-drc-20,14,11
eco-drc-20,3,9
eco-drc-20,13,11
eco-drc-20,5,10
eco-drc-20,4,10
eco-drc-20,7,9
eco-drc-20,21,7
eco-drc-20,10,10
eco-drc-20,3,11
eco-drc-20,9,4
eco-drc-20,19,4
eco-drc-20,20,7
eco-drc-20,12,6
eco-drc-20,15,10
eco-drc-20,6,4
eco-drc-20,5,11
eco-drc-20,16,10
eco-drc-20,13,12
eco-drc-20,8,13
eco-drc-20,22,10
eco-drc-20,16,11
eco-drc-20,0,10
eco-drc-20,20,6
eco-drc-20,21,15
eco-drc-20,3,0
eco-drc-20,6,13
eco-drc-20,22,11
eco-drc-20,10,6
eco-drc-20,2,9
eco-drc-21,13,10
eco-drc-21,15,7
eco-drc-21,19,6
eco-drc-21,13,7
eco-drc-21,9,10
eco-drc-21,4,12
eco-drc-21,19,10
eco-drc-21,19,7
eco-drc-21,18,7
eco-drc-21,9,7
eco-drc-21,15,6
eco-drc-21,14,10
eco-drc-21,4,6
eco-drc-21,8,7
eco-drc-21,15,9
eco-drc-21,2,7
eco-drc-21,10,9
eco-drc-21,18,5
eco-drc-21,14,9
eco-drc-21,3,7
eco-drc-21,18,8
eco-drc-21,15,5
eco-drc-21,15,8
eco-drc-21,14,7
eco-drc-21,6,9
eco-drc-21,14,5
eco-drc-21,6,6
eco-drc-21,3,5
eco-drc-21,5,5
eco-drc-21,19,5
eco-drc-21,3,8
eco-drc-21,17,6
eco-drc-21,8,8
eco-drc-21,4,8
eco-drc-21,4,4
eco-drc-21,20,5
eco-drc-21,9,5
eco-drc-21,4,2
eco-drc-21,16,7
eco-drc-21,16,6
eco-drc-21,19,9
eco-drc-21,1,14
eco-drc-21,0,1
eco-drc-21,5,9
eco-drc-21,18,11
eco-drc-21,14,11
eco-drc-21,11,6
eco-drc-21,0,12
eco-drc-21,5,10
eco-drc-21,20,10
eco-drc-21,12,9
eco-drc-21,21,6
eco-drc-21,7,9
eco-drc-21,21,7
eco-drc-21,3,11
eco-drc-21,17,10
eco-drc-21,20,6
eco-drc-21,0,5
eco-drc-21,9,4
eco-drc-21,15,10
eco-drc-21,1,0
eco-drc-21,20,4
eco-drc-21,21,8
eco-drc-21,8,4
eco-drc-21,22,8
eco-drc-21,12,5
eco-drc-21,10,12
eco-drc-21,10,6
eco-drc-21,18,12
eco-drc-21,14,12
eco-drc-21,21,9
eco-drc-21,22,15
eco-drc-21,2,9
eco-drc-21,4,5
eco-drc-22,5,6
eco-drc-22,4,11
eco-drc-22,4,5
eco-drc-22,9,11
eco-drc-22,13,6
eco-drc-22,14,6
eco-drc-22,9,6
eco-drc-22,19,6
eco-drc-22,9,10
eco-drc-22,19,7
eco-drc-22,18,7
eco-drc-22,9,7
eco-drc-22,4,13
eco-drc-22,8,6
eco-drc-22,0,4
eco-drc-22,15,6
eco-drc-22,14,10
eco-drc-22,8,7
eco-drc-22,15,9
eco-drc-22,2,7
eco-drc-22,4,14
eco-drc-22,18,5
eco-drc-22,18,9
eco-drc-22,18,10
eco-drc-22,16,8
eco-drc-22,5,8
eco-drc-22,3,7
eco-drc-22,4,3
eco-drc-22,15,5
eco-drc-22,6,9
eco-drc-22,1,4
eco-drc-22,9,9
eco-drc-22,6,8
eco-drc-22,20,9
eco-drc-22,19,11
eco-drc-22,13,9
eco-drc-22,13,8
eco-drc-22,4,9
eco-drc-22,6,5
eco-drc-22,3,6
eco-drc-22,10,8
eco-drc-22,17,6
eco-drc-22,0,2
eco-drc-22,20,5
eco-drc-22,9,8
eco-drc-22,14,11
eco-drc-22,16,7
eco-drc-22,11,9
eco-drc-22,1,14
eco-drc-22,13,5
eco-drc-22,12,10
eco-drc-22,11,8
eco-drc-22,11,6
eco-drc-22,3,9
eco-drc-22,19,8
eco-drc-22,12,9
eco-drc-22,20,7
eco-drc-22,18,4
eco-drc-22,3,11
eco-drc-22,22,5
eco-drc-22,19,12
eco-drc-22,6,4
eco-drc-22,10,4
eco-drc-22,7,8
eco-drc-22,16,10
eco-drc-22,17,11
eco-drc-22,21,9
eco-drc-22,20,6
eco-drc-22,18,13
eco-drc-22,12,4
eco-drc-22,3,15
eco-drc-22,17,12
eco-drc-22,10,6
eco-drc-22,2,9
eco-drc-23,4,11
eco-drc-23,18,10
eco-drc-23,4,7
eco-drc-23,13,6
eco-drc-23,19,6
eco-drc-23,13,7
eco-drc-23,19,7
eco-drc-23,18,7
eco-drc-23,1,6
eco-drc-23,0,4
eco-drc-23,15,6
eco-drc-23,15,9
eco-drc-23,15,7
eco-drc-23,10,9
eco-drc-23,4,14
eco-drc-23,18,9
eco-drc-23,16,5
eco-drc-23,3,7
eco-drc-23,15,5
eco-drc-23,8,9
eco-drc-23,15,8
eco-drc-23,6,9
eco-drc-23,1,5
eco-drc-23,19,11
eco-drc-23,9,9
eco-drc-23,10,5
eco-drc-23,2,5
eco-drc-23,14,5
eco-drc-23,6,7
eco-drc-23,13,9
eco-drc-23,20,8
eco-drc-23,13,8
eco-drc-23,19,5
eco-drc-23,3,6
eco-drc-23,10,7
eco-drc-23,8,8
eco-drc-23,9,8
eco-drc-23,17,9
eco-drc-23,19,9
eco-drc-23,11,9
eco-drc-23,13,5
eco-drc-23,0,1
eco-drc-23,7,6
eco-drc-23,8,11
eco-drc-23,3,10
eco-drc-23,14,7
eco-drc-23,0,12
eco-drc-23,13,11
eco-drc-23,5,10
eco-drc-23,0,14
eco-drc-23,20,10
eco-drc-23,7,9
eco-drc-23,10,10
eco-drc-23,18,4
eco-drc-23,5,4
eco-drc-23,12,6
eco-drc-23,14,11
eco-drc-23,22,5
eco-drc-23,19,12
eco-drc-23,0,15
eco-drc-23,15,4
eco-drc-23,5,11
eco-drc-23,8,4
eco-drc-23,17,4
eco-drc-23,6,11
eco-drc-23,5,3
eco-drc-23,5,2
eco-drc-23,2,10
eco-drc-23,14,12
eco-drc-23,8,13
eco-drc-23,18,15
eco-drc-23,17,12
eco-drc-23,10,6
eco-drc-23,2,8
eco-drc-24,5,6
eco-drc-24,4,11
eco-drc-24,9,11
eco-drc-24,2,8
eco-drc-24,4,7
eco-drc-24,13,6
eco-drc-24,14,6
eco-drc-24,19,6
eco-drc-24,4,12
eco-drc-24,19,10
eco-drc-24,19,7
eco-drc-24,1,6
eco-drc-24,5,7
eco-drc-24,9,7
eco-drc-24,2,7
eco-drc-24,10,9
eco-drc-24,18,5
eco-drc-24,16,8
eco-drc-24,16,5
eco-drc-24,3,7
eco-drc-24,6,9
eco-drc-24,2,6
eco-drc-24,6,7
eco-drc-24,19,11
eco-drc-24,20,8
eco-drc-24,3,5
eco-drc-24,7,10
eco-drc-24,4,9
eco-drc-24,6,5
eco-drc-24,5,5
eco-drc-24,19,5
eco-drc-24,10,8
eco-drc-24,16,9
eco-drc-24,9,8
eco-drc-24,4,6
eco-drc-24,7,7
eco-drc-24,16,7
eco-drc-24,13,5
eco-drc-24,8,5
eco-drc-24,0,13
eco-drc-24,0,1
eco-drc-24,12,7
eco-drc-24,11,6
eco-drc-24,3,9
eco-drc-24,0,12
eco-drc-24,4,4
eco-drc-24,13,11
eco-drc-24,0,14
eco-drc-24,4,10
eco-drc-24,0,6
eco-drc-24,12,9
eco-drc-24,7,9
eco-drc-24,21,7
eco-drc-24,3,11
eco-drc-24,9,4
eco-drc-24,12,6
eco-drc-24,14,11
eco-drc-24,15,10
eco-drc-24,19,12
eco-drc-24,6,4
eco-drc-24,20,11
eco-drc-24,0,0
eco-drc-24,2,11
eco-drc-24,22,6
eco-drc-24,20,12
eco-drc-24,5,3
eco-drc-24,1,15
eco-drc-24,20,7
eco-drc-24,15,13
eco-drc-24,5,1
eco-drc-24,15,0
eco-drc-24,11,3
eco-drc-24,2,10
eco-drc-24,4,5
eco-drc-25,13,10
eco-drc-25,5,6
eco-drc-25,4,5
eco-drc-25,2,8
eco-drc-25,4,7
eco-drc-25,13,6
eco-drc-25,19,6
eco-drc-25,13,7
eco-drc-25,4,12
eco-drc-25,19,10
eco-drc-25,19,7
eco-drc-25,18,7
eco-drc-25,4,11
eco-drc-25,1,6
eco-drc-25,9,7
eco-drc-25,8,6
eco-drc-25,8,7
eco-drc-25,4,14
eco-drc-25,14,9
eco-drc-25,18,9
eco-drc-25,16,8
eco-drc-25,16,5
eco-drc-25,5,8
eco-drc-25,4,13
eco-drc-25,3,7
eco-drc-25,2,6
eco-drc-25,14,5
eco-drc-25,6,5
eco-drc-25,4,9
eco-drc-25,5,5
eco-drc-25,3,6
eco-drc-25,3,8
eco-drc-25,17,6
eco-drc-25,0,2
eco-drc-25,15,7
eco-drc-25,14,8
eco-drc-25,4,8
eco-drc-25,9,5
eco-drc-25,17,9
eco-drc-25,7,7
eco-drc-25,16,7
eco-drc-25,16,6
eco-drc-25,11,9
eco-drc-25,11,7
eco-drc-25,7,6
eco-drc-25,10,7
eco-drc-25,8,11
eco-drc-25,3,10
eco-drc-25,19,8
eco-drc-25,21,6
eco-drc-25,21,7
eco-drc-25,3,11
eco-drc-25,19,4
eco-drc-25,14,4
eco-drc-25,12,6
eco-drc-25,15,4
eco-drc-25,4,4
eco-drc-25,22,9
eco-drc-25,0,0
eco-drc-25,8,4
eco-drc-25,7,8
eco-drc-25,7,11
eco-drc-25,4,1
eco-drc-25,3,2
eco-drc-25,20,12
eco-drc-25,9,12
eco-drc-25,3,1
eco-drc-25,14,11
eco-drc-25,15,0
eco-drc-25,14,3
eco-drc-25,11,2
eco-drc-25,16,3
eco-drc-25,20,6
eco-drc-25,2,9
eco-drc-26,13,10
eco-drc-26,5,6
eco-drc-26,14,11
eco-drc-26,20,7
eco-drc-26,2,9
eco-drc-26,9,11
eco-drc-26,4,7
eco-drc-26,9,10
eco-drc-26,19,10
eco-drc-26,1,6
eco-drc-26,8,6
eco-drc-26,14,10
eco-drc-26,4,13
eco-drc-26,15,9
eco-drc-26,2,7
eco-drc-26,4,14
eco-drc-26,14,9
eco-drc-26,18,9
eco-drc-26,16,5
eco-drc-26,5,8
eco-drc-26,3,7
eco-drc-26,4,3
eco-drc-26,8,9
eco-drc-26,18,10
eco-drc-26,15,8
eco-drc-26,1,4
eco-drc-26,9,9
eco-drc-26,10,5
eco-drc-26,14,5
eco-drc-26,20,9
eco-drc-26,6,6
eco-drc-26,6,7
eco-drc-26,3,5
eco-drc-26,7,10
eco-drc-26,8,10
eco-drc-26,13,8
eco-drc-26,4,9
eco-drc-26,1,13
eco-drc-26,3,6
eco-drc-26,10,8
eco-drc-26,3,8
eco-drc-26,17,6
eco-drc-26,11,5
eco-drc-26,16,9
eco-drc-26,9,5
eco-drc-26,5,7
eco-drc-26,4,2
eco-drc-26,16,6
eco-drc-26,1,12
eco-drc-26,1,11
eco-drc-26,8,11
eco-drc-26,12,7
eco-drc-26,18,11
eco-drc-26,0,12
eco-drc-26,19,8
eco-drc-26,4,10
eco-drc-26,15,7
eco-drc-26,21,6
eco-drc-26,21,7
eco-drc-26,14,4
eco-drc-26,12,6
eco-drc-26,19,12
eco-drc-26,21,8
eco-drc-26,20,11
eco-drc-26,7,11
eco-drc-26,17,4
eco-drc-26,3,13
eco-drc-26,19,11
eco-drc-26,20,12
eco-drc-26,5,1
eco-drc-26,6,12
eco-drc-26,13,1
eco-drc-26,10,7
eco-drc-26,4,4
