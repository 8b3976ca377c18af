run,column,row
lanes2-drc-default,2,11
lanes2-drc-default,2,7
lanes2-drc-default,7,5
lanes2-drc-default,2,14
lanes2-drc-default,9,7
lanes2-drc-default,7,8
lanes2-drc-default,9,8
lanes2-drc-default,3,6
lanes2-drc-default,4,9
lanes2-drc-default,4,5
lanes2-drc-default,5,9
lanes2-drc-default,1,5
lanes2-drc-default,2,8
lanes2-drc-default,8,6
lanes2-drc-default,4,7
lanes2-drc-default,7,9
lanes2-drc-default,5,8
lanes2-drc-default,18,8
lanes2-drc-default,8,10
lanes2-drc-default,6,9
lanes2-drc-default,2,4
lanes2-drc-default,7,10
lanes2-drc-default,3,4
lanes2-drc-default,2,12
lanes2-drc-default,6,6
lanes2-drc-default,18,9
lanes2-drc-default,19,6
lanes2-drc-default,15,6
lanes2-drc-default,15,7
lanes2-drc-default,19,5
lanes2-drc-default,18,4
lanes2-drc-default,11,7
lanes2-drc-default,20,8
lanes2-drc-default,7,11
lanes2-drc-default,6,7
lanes2-drc-default,12,7
lanes2-drc-default,9,4
lanes2-drc-default,6,4
lanes2-drc-default,19,9
lanes2-drc-default,4,4
lanes2-drc-default,11,9
lanes2-drc-default,2,2
lanes2-drc-default,16,8
lanes2-drc-default,12,9
lanes2-drc-default,12,5
lanes2-drc-default,9,5
lanes2-drc-default,2,0
lanes2-drc-default,7,2
lanes2-drc-default,16,5
lanes2-drc-default,17,12
lanes2-drc-default,14,9
lanes2-drc-default,18,11
lanes2-drc-default,17,3
lanes2-drc-default,18,12
lanes2-drc-default,10,9
lanes2-drc-default,10,8
lanes2-drc-default,2,13
lanes2-drc-default,12,1
lanes2-drc-default,7,14
lanes2-drc-default,7,0
lanes2-drc-default,13,1
lanes2-drc-default,8,1
lanes2-drc-default,0,7
lanes2-drc-default,9,6
lanes2-drc-default,3,8
lanes2-drc-default,8,4
lanes2-drc-1,2,11
lanes2-drc-1,2,8
lanes2-drc-1,9,7
lanes2-drc-1,9,8
lanes2-drc-1,4,9
lanes2-drc-1,4,8
lanes2-drc-1,3,9
lanes2-drc-1,9,9
lanes2-drc-1,4,7
lanes2-drc-1,7,9
lanes2-drc-1,5,8
lanes2-drc-1,7,4
lanes2-drc-1,7,7
lanes2-drc-1,2,10
lanes2-drc-1,18,8
lanes2-drc-1,18,5
lanes2-drc-1,7,10
lanes2-drc-1,3,4
lanes2-drc-1,17,7
lanes2-drc-1,19,8
lanes2-drc-1,13,8
lanes2-drc-1,11,8
lanes2-drc-1,16,7
lanes2-drc-1,9,5
lanes2-drc-1,19,6
lanes2-drc-1,13,7
lanes2-drc-1,15,6
lanes2-drc-1,0,5
lanes2-drc-1,19,7
lanes2-drc-1,19,5
lanes2-drc-1,11,7
lanes2-drc-1,15,8
lanes2-drc-1,4,10
lanes2-drc-1,12,6
lanes2-drc-1,2,13
lanes2-drc-1,20,8
lanes2-drc-1,20,5
lanes2-drc-1,17,6
lanes2-drc-1,9,4
lanes2-drc-1,17,10
lanes2-drc-1,14,6
lanes2-drc-1,20,7
lanes2-drc-1,17,13
lanes2-drc-1,15,5
lanes2-drc-1,20,10
lanes2-drc-1,9,6
lanes2-drc-1,3,12
lanes2-drc-1,18,1
lanes2-drc-1,5,10
lanes2-drc-1,15,10
lanes2-drc-1,18,2
lanes2-drc-1,17,0
lanes2-drc-1,8,11
lanes2-drc-1,7,14
lanes2-drc-1,21,8
lanes2-drc-1,13,2
lanes2-drc-1,3,8
lanes2-drc-1,0,4
lanes2-drc-1,8,13
lanes2-drc-1,8,0
lanes2-drc-1,20,11
lanes2-drc-1,21,11
lanes2-drc-1,1,9
lanes2-drc-1,8,8
lanes2-drc-1,3,5
lanes2-drc-1,2,14
lanes2-drc-2,2,11
lanes2-drc-2,2,7
lanes2-drc-2,8,9
lanes2-drc-2,3,5
lanes2-drc-2,2,14
lanes2-drc-2,7,8
lanes2-drc-2,4,9
lanes2-drc-2,4,8
lanes2-drc-2,5,7
lanes2-drc-2,5,9
lanes2-drc-2,5,6
lanes2-drc-2,8,6
lanes2-drc-2,8,5
lanes2-drc-2,5,8
lanes2-drc-2,2,10
lanes2-drc-2,7,6
lanes2-drc-2,18,5
lanes2-drc-2,2,4
lanes2-drc-2,18,9
lanes2-drc-2,19,8
lanes2-drc-2,11,8
lanes2-drc-2,16,7
lanes2-drc-2,13,7
lanes2-drc-2,6,8
lanes2-drc-2,18,4
lanes2-drc-2,7,11
lanes2-drc-2,16,6
lanes2-drc-2,6,4
lanes2-drc-2,20,9
lanes2-drc-2,12,10
lanes2-drc-2,20,6
lanes2-drc-2,12,9
lanes2-drc-2,12,11
lanes2-drc-2,7,12
lanes2-drc-2,9,5
lanes2-drc-2,2,0
lanes2-drc-2,7,2
lanes2-drc-2,15,5
lanes2-drc-2,7,13
lanes2-drc-2,3,12
lanes2-drc-2,3,14
lanes2-drc-2,12,14
lanes2-drc-2,17,3
lanes2-drc-2,3,13
lanes2-drc-2,12,2
lanes2-drc-2,9,6
lanes2-drc-2,21,9
lanes2-drc-2,10,7
lanes2-drc-2,13,14
lanes2-drc-2,12,0
lanes2-drc-2,8,2
lanes2-drc-2,13,12
lanes2-drc-2,17,0
lanes2-drc-2,13,0
lanes2-drc-2,21,8
lanes2-drc-2,13,1
lanes2-drc-2,3,8
lanes2-drc-2,8,1
lanes2-drc-2,10,10
lanes2-drc-2,1,6
lanes2-drc-2,20,14
lanes2-drc-2,6,2
lanes2-drc-2,5,2
lanes2-drc-2,8,8
lanes2-drc-2,8,7
lanes2-drc-2,8,4
lanes2-drc-3,2,7
lanes2-drc-3,8,5
lanes2-drc-3,3,8
lanes2-drc-3,8,4
lanes2-drc-3,8,9
lanes2-drc-3,7,5
lanes2-drc-3,3,5
lanes2-drc-3,9,7
lanes2-drc-3,5,5
lanes2-drc-3,4,9
lanes2-drc-3,5,9
lanes2-drc-3,5,6
lanes2-drc-3,2,8
lanes2-drc-3,1,5
lanes2-drc-3,6,5
lanes2-drc-3,5,8
lanes2-drc-3,4,6
lanes2-drc-3,3,10
lanes2-drc-3,2,10
lanes2-drc-3,18,8
lanes2-drc-3,8,10
lanes2-drc-3,6,9
lanes2-drc-3,2,4
lanes2-drc-3,6,8
lanes2-drc-3,7,10
lanes2-drc-3,18,6
lanes2-drc-3,6,6
lanes2-drc-3,18,9
lanes2-drc-3,13,8
lanes2-drc-3,19,7
lanes2-drc-3,15,7
lanes2-drc-3,19,5
lanes2-drc-3,15,8
lanes2-drc-3,4,10
lanes2-drc-3,2,12
lanes2-drc-3,12,6
lanes2-drc-3,20,5
lanes2-drc-3,17,6
lanes2-drc-3,16,6
lanes2-drc-3,17,10
lanes2-drc-3,13,10
lanes2-drc-3,1,4
lanes2-drc-3,12,10
lanes2-drc-3,17,14
lanes2-drc-3,7,1
lanes2-drc-3,7,7
lanes2-drc-3,10,5
lanes2-drc-3,7,3
lanes2-drc-3,7,2
lanes2-drc-3,14,5
lanes2-drc-3,14,9
lanes2-drc-3,20,10
lanes2-drc-3,8,3
lanes2-drc-3,8,11
lanes2-drc-3,3,2
lanes2-drc-3,14,4
lanes2-drc-3,6,7
lanes2-drc-3,16,4
lanes2-drc-3,20,12
lanes2-drc-3,10,4
lanes2-drc-3,14,11
lanes2-drc-3,11,14
lanes2-drc-3,19,2
lanes2-drc-3,2,13
lanes2-drc-3,9,6
lanes2-drc-3,3,7
lanes2-drc-4,2,11
lanes2-drc-4,2,7
lanes2-drc-4,7,5
lanes2-drc-4,2,14
lanes2-drc-4,4,5
lanes2-drc-4,5,7
lanes2-drc-4,3,9
lanes2-drc-4,5,6
lanes2-drc-4,2,9
lanes2-drc-4,9,9
lanes2-drc-4,6,5
lanes2-drc-4,7,9
lanes2-drc-4,8,5
lanes2-drc-4,4,6
lanes2-drc-4,8,10
lanes2-drc-4,7,6
lanes2-drc-4,6,9
lanes2-drc-4,7,10
lanes2-drc-4,3,11
lanes2-drc-4,3,4
lanes2-drc-4,6,6
lanes2-drc-4,13,7
lanes2-drc-4,14,7
lanes2-drc-4,2,12
lanes2-drc-4,19,5
lanes2-drc-4,11,7
lanes2-drc-4,4,10
lanes2-drc-4,18,10
lanes2-drc-4,20,8
lanes2-drc-4,7,11
lanes2-drc-4,17,10
lanes2-drc-4,15,9
lanes2-drc-4,5,4
lanes2-drc-4,20,6
lanes2-drc-4,7,7
lanes2-drc-4,13,5
lanes2-drc-4,12,9
lanes2-drc-4,12,11
lanes2-drc-4,12,5
lanes2-drc-4,9,10
lanes2-drc-4,2,0
lanes2-drc-4,10,5
lanes2-drc-4,16,5
lanes2-drc-4,18,0
lanes2-drc-4,17,13
lanes2-drc-4,2,13
lanes2-drc-4,3,12
lanes2-drc-4,18,11
lanes2-drc-4,12,3
lanes2-drc-4,18,3
lanes2-drc-4,21,9
lanes2-drc-4,17,2
lanes2-drc-4,18,2
lanes2-drc-4,21,8
lanes2-drc-4,3,2
lanes2-drc-4,16,10
lanes2-drc-4,9,6
lanes2-drc-4,20,11
lanes2-drc-4,1,11
lanes2-drc-4,21,12
lanes2-drc-4,21,14
lanes2-drc-4,5,0
lanes2-drc-4,14,0
lanes2-drc-4,8,8
lanes2-drc-4,8,7
lanes2-drc-4,8,9
lanes2-drc-5,2,11
lanes2-drc-5,2,7
lanes2-drc-5,8,9
lanes2-drc-5,7,5
lanes2-drc-5,2,14
lanes2-drc-5,3,6
lanes2-drc-5,3,9
lanes2-drc-5,1,5
lanes2-drc-5,2,9
lanes2-drc-5,4,7
lanes2-drc-5,7,9
lanes2-drc-5,5,8
lanes2-drc-5,8,5
lanes2-drc-5,7,4
lanes2-drc-5,2,10
lanes2-drc-5,7,6
lanes2-drc-5,18,7
lanes2-drc-5,6,9
lanes2-drc-5,3,11
lanes2-drc-5,3,4
lanes2-drc-5,18,9
lanes2-drc-5,17,7
lanes2-drc-5,19,6
lanes2-drc-5,2,8
lanes2-drc-5,14,7
lanes2-drc-5,19,7
lanes2-drc-5,15,7
lanes2-drc-5,11,6
lanes2-drc-5,11,7
lanes2-drc-5,15,8
lanes2-drc-5,12,6
lanes2-drc-5,17,6
lanes2-drc-5,17,10
lanes2-drc-5,4,4
lanes2-drc-5,6,8
lanes2-drc-5,14,6
lanes2-drc-5,20,7
lanes2-drc-5,2,2
lanes2-drc-5,13,5
lanes2-drc-5,12,9
lanes2-drc-5,12,11
lanes2-drc-5,2,0
lanes2-drc-5,7,1
lanes2-drc-5,7,3
lanes2-drc-5,17,12
lanes2-drc-5,7,7
lanes2-drc-5,14,9
lanes2-drc-5,17,1
lanes2-drc-5,10,8
lanes2-drc-5,17,2
lanes2-drc-5,3,3
lanes2-drc-5,13,12
lanes2-drc-5,0,4
lanes2-drc-5,8,12
lanes2-drc-5,16,4
lanes2-drc-5,15,4
lanes2-drc-5,2,6
lanes2-drc-5,3,0
lanes2-drc-5,21,4
lanes2-drc-5,10,4
lanes2-drc-5,21,11
lanes2-drc-5,1,9
lanes2-drc-5,21,3
lanes2-drc-5,2,5
lanes2-drc-5,8,7
lanes2-drc-5,8,4
lanes2-drc-6,2,11
lanes2-drc-6,2,7
lanes2-drc-6,3,5
lanes2-drc-6,9,7
lanes2-drc-6,7,8
lanes2-drc-6,9,8
lanes2-drc-6,4,5
lanes2-drc-6,4,8
lanes2-drc-6,5,6
lanes2-drc-6,1,5
lanes2-drc-6,2,9
lanes2-drc-6,9,9
lanes2-drc-6,8,5
lanes2-drc-6,6,5
lanes2-drc-6,5,8
lanes2-drc-6,4,6
lanes2-drc-6,3,10
lanes2-drc-6,7,4
lanes2-drc-6,2,10
lanes2-drc-6,18,8
lanes2-drc-6,7,6
lanes2-drc-6,18,5
lanes2-drc-6,6,9
lanes2-drc-6,2,8
lanes2-drc-6,2,4
lanes2-drc-6,7,10
lanes2-drc-6,3,4
lanes2-drc-6,6,6
lanes2-drc-6,18,9
lanes2-drc-6,11,8
lanes2-drc-6,0,5
lanes2-drc-6,19,7
lanes2-drc-6,18,4
lanes2-drc-6,14,8
lanes2-drc-6,2,12
lanes2-drc-6,20,5
lanes2-drc-6,9,4
lanes2-drc-6,6,4
lanes2-drc-6,5,4
lanes2-drc-6,20,7
lanes2-drc-6,17,9
lanes2-drc-6,13,9
lanes2-drc-6,16,8
lanes2-drc-6,13,6
lanes2-drc-6,12,12
lanes2-drc-6,6,7
lanes2-drc-6,2,0
lanes2-drc-6,10,5
lanes2-drc-6,14,5
lanes2-drc-6,20,10
lanes2-drc-6,3,12
lanes2-drc-6,18,1
lanes2-drc-6,3,14
lanes2-drc-6,12,14
lanes2-drc-6,17,1
lanes2-drc-6,12,1
lanes2-drc-6,2,6
lanes2-drc-6,15,10
lanes2-drc-6,18,2
lanes2-drc-6,7,14
lanes2-drc-6,14,4
lanes2-drc-6,20,11
lanes2-drc-6,1,11
lanes2-drc-6,8,8
lanes2-drc-6,8,7
lanes2-drc-6,8,4
lanes2-drc-7,2,7
lanes2-drc-7,8,5
lanes2-drc-7,8,8
lanes2-drc-7,8,9
lanes2-drc-7,2,14
lanes2-drc-7,7,8
lanes2-drc-7,3,6
lanes2-drc-7,4,9
lanes2-drc-7,4,8
lanes2-drc-7,5,7
lanes2-drc-7,5,9
lanes2-drc-7,1,5
lanes2-drc-7,2,8
lanes2-drc-7,9,9
lanes2-drc-7,6,5
lanes2-drc-7,3,10
lanes2-drc-7,8,10
lanes2-drc-7,7,6
lanes2-drc-7,2,4
lanes2-drc-7,3,4
lanes2-drc-7,18,9
lanes2-drc-7,19,8
lanes2-drc-7,13,8
lanes2-drc-7,6,8
lanes2-drc-7,11,8
lanes2-drc-7,16,7
lanes2-drc-7,11,5
lanes2-drc-7,19,6
lanes2-drc-7,15,6
lanes2-drc-7,12,8
lanes2-drc-7,14,8
lanes2-drc-7,15,8
lanes2-drc-7,20,5
lanes2-drc-7,17,6
lanes2-drc-7,6,7
lanes2-drc-7,7,11
lanes2-drc-7,16,6
lanes2-drc-7,17,5
lanes2-drc-7,13,10
lanes2-drc-7,5,4
lanes2-drc-7,1,4
lanes2-drc-7,20,6
lanes2-drc-7,13,4
lanes2-drc-7,12,4
lanes2-drc-7,12,11
lanes2-drc-7,2,6
lanes2-drc-7,10,5
lanes2-drc-7,17,11
lanes2-drc-7,3,12
lanes2-drc-7,13,11
lanes2-drc-7,18,12
lanes2-drc-7,10,9
lanes2-drc-7,18,2
lanes2-drc-7,17,0
lanes2-drc-7,8,12
lanes2-drc-7,8,1
lanes2-drc-7,2,13
lanes2-drc-7,19,10
lanes2-drc-7,21,12
lanes2-drc-7,1,12
lanes2-drc-7,6,13
lanes2-drc-7,6,12
lanes2-drc-7,16,13
lanes2-drc-7,3,7
lanes2-drc-7,2,5
lanes2-drc-7,3,8
lanes2-drc-8,2,11
lanes2-drc-8,2,8
lanes2-drc-8,3,6
lanes2-drc-8,4,5
lanes2-drc-8,4,8
lanes2-drc-8,3,9
lanes2-drc-8,8,6
lanes2-drc-8,2,9
lanes2-drc-8,9,9
lanes2-drc-8,4,6
lanes2-drc-8,3,10
lanes2-drc-8,18,8
lanes2-drc-8,6,7
lanes2-drc-8,7,6
lanes2-drc-8,2,4
lanes2-drc-8,3,4
lanes2-drc-8,18,6
lanes2-drc-8,18,9
lanes2-drc-8,17,7
lanes2-drc-8,16,7
lanes2-drc-8,0,5
lanes2-drc-8,15,7
lanes2-drc-8,11,6
lanes2-drc-8,2,6
lanes2-drc-8,19,5
lanes2-drc-8,18,4
lanes2-drc-8,14,8
lanes2-drc-8,4,10
lanes2-drc-8,12,6
lanes2-drc-8,20,8
lanes2-drc-8,7,11
lanes2-drc-8,9,4
lanes2-drc-8,17,8
lanes2-drc-8,6,4
lanes2-drc-8,9,6
lanes2-drc-8,20,9
lanes2-drc-8,4,4
lanes2-drc-8,15,9
lanes2-drc-8,5,4
lanes2-drc-8,14,6
lanes2-drc-8,12,10
lanes2-drc-8,13,6
lanes2-drc-8,12,12
lanes2-drc-8,12,11
lanes2-drc-8,6,10
lanes2-drc-8,2,5
lanes2-drc-8,2,0
lanes2-drc-8,7,2
lanes2-drc-8,18,0
lanes2-drc-8,17,1
lanes2-drc-8,12,3
lanes2-drc-8,13,14
lanes2-drc-8,13,3
lanes2-drc-8,12,1
lanes2-drc-8,13,12
lanes2-drc-8,8,11
lanes2-drc-8,3,8
lanes2-drc-8,8,13
lanes2-drc-8,16,4
lanes2-drc-8,10,10
lanes2-drc-8,21,10
lanes2-drc-8,1,3
lanes2-drc-8,21,14
lanes2-drc-8,8,4
lanes2-drc-8,3,5
lanes2-drc-8,9,8
lanes2-drc-9,2,7
lanes2-drc-9,8,5
lanes2-drc-9,7,5
lanes2-drc-9,3,5
lanes2-drc-9,2,14
lanes2-drc-9,5,5
lanes2-drc-9,4,9
lanes2-drc-9,4,5
lanes2-drc-9,4,8
lanes2-drc-9,5,9
lanes2-drc-9,5,6
lanes2-drc-9,1,5
lanes2-drc-9,2,12
lanes2-drc-9,9,9
lanes2-drc-9,4,7
lanes2-drc-9,6,5
lanes2-drc-9,7,9
lanes2-drc-9,8,10
lanes2-drc-9,7,6
lanes2-drc-9,18,5
lanes2-drc-9,6,9
lanes2-drc-9,2,4
lanes2-drc-9,3,11
lanes2-drc-9,7,7
lanes2-drc-9,3,4
lanes2-drc-9,13,8
lanes2-drc-9,0,5
lanes2-drc-9,15,7
lanes2-drc-9,11,6
lanes2-drc-9,15,8
lanes2-drc-9,12,6
lanes2-drc-9,20,8
lanes2-drc-9,17,10
lanes2-drc-9,13,10
lanes2-drc-9,6,7
lanes2-drc-9,15,9
lanes2-drc-9,11,9
lanes2-drc-9,12,10
lanes2-drc-9,2,2
lanes2-drc-9,13,4
lanes2-drc-9,13,6
lanes2-drc-9,13,5
lanes2-drc-9,12,9
lanes2-drc-9,12,4
lanes2-drc-9,12,5
lanes2-drc-9,2,6
lanes2-drc-9,7,12
lanes2-drc-9,2,0
lanes2-drc-9,18,0
lanes2-drc-9,17,13
lanes2-drc-9,20,10
lanes2-drc-9,5,10
lanes2-drc-9,10,6
lanes2-drc-9,21,5
lanes2-drc-9,3,13
lanes2-drc-9,10,9
lanes2-drc-9,9,5
lanes2-drc-9,10,8
lanes2-drc-9,18,2
lanes2-drc-9,7,0
lanes2-drc-9,21,7
lanes2-drc-9,11,4
lanes2-drc-9,21,4
lanes2-drc-9,2,13
lanes2-drc-9,2,5
lanes2-drc-9,3,8
lanes2-drc-10,2,11
lanes2-drc-10,2,7
lanes2-drc-10,8,7
lanes2-drc-10,3,5
lanes2-drc-10,9,7
lanes2-drc-10,7,8
lanes2-drc-10,9,8
lanes2-drc-10,3,6
lanes2-drc-10,4,9
lanes2-drc-10,3,9
lanes2-drc-10,5,6
lanes2-drc-10,4,7
lanes2-drc-10,6,8
lanes2-drc-10,3,10
lanes2-drc-10,7,4
lanes2-drc-10,8,10
lanes2-drc-10,18,5
lanes2-drc-10,2,4
lanes2-drc-10,7,10
lanes2-drc-10,3,11
lanes2-drc-10,18,6
lanes2-drc-10,18,9
lanes2-drc-10,19,8
lanes2-drc-10,7,7
lanes2-drc-10,13,8
lanes2-drc-10,19,6
lanes2-drc-10,14,7
lanes2-drc-10,19,5
lanes2-drc-10,14,8
lanes2-drc-10,16,6
lanes2-drc-10,17,5
lanes2-drc-10,20,9
lanes2-drc-10,13,10
lanes2-drc-10,15,9
lanes2-drc-10,2,6
lanes2-drc-10,5,4
lanes2-drc-10,1,4
lanes2-drc-10,16,8
lanes2-drc-10,13,6
lanes2-drc-10,13,5
lanes2-drc-10,17,4
lanes2-drc-10,17,14
lanes2-drc-10,20,4
lanes2-drc-10,7,12
lanes2-drc-10,10,5
lanes2-drc-10,9,5
lanes2-drc-10,7,3
lanes2-drc-10,14,5
lanes2-drc-10,7,13
lanes2-drc-10,12,13
lanes2-drc-10,10,9
lanes2-drc-10,13,14
lanes2-drc-10,13,12
lanes2-drc-10,21,6
lanes2-drc-10,21,7
lanes2-drc-10,21,4
lanes2-drc-10,2,13
lanes2-drc-10,19,10
lanes2-drc-10,8,14
lanes2-drc-10,20,11
lanes2-drc-10,6,0
lanes2-drc-10,11,2
lanes2-drc-10,11,13
lanes2-drc-10,9,6
lanes2-drc-10,3,7
lanes2-drc-10,2,5
lanes2-drc-11,2,7
lanes2-drc-11,8,5
lanes2-drc-11,8,9
lanes2-drc-11,7,5
lanes2-drc-11,2,14
lanes2-drc-11,9,7
lanes2-drc-11,7,8
lanes2-drc-11,9,8
lanes2-drc-11,3,6
lanes2-drc-11,4,9
lanes2-drc-11,4,8
lanes2-drc-11,5,7
lanes2-drc-11,7,7
lanes2-drc-11,5,9
lanes2-drc-11,3,9
lanes2-drc-11,5,6
lanes2-drc-11,1,5
lanes2-drc-11,4,7
lanes2-drc-11,6,5
lanes2-drc-11,7,9
lanes2-drc-11,5,8
lanes2-drc-11,4,6
lanes2-drc-11,7,6
lanes2-drc-11,6,7
lanes2-drc-11,3,4
lanes2-drc-11,17,7
lanes2-drc-11,19,8
lanes2-drc-11,11,8
lanes2-drc-11,0,5
lanes2-drc-11,19,7
lanes2-drc-11,12,8
lanes2-drc-11,15,7
lanes2-drc-11,15,8
lanes2-drc-11,4,10
lanes2-drc-11,2,13
lanes2-drc-11,17,6
lanes2-drc-11,20,5
lanes2-drc-11,9,4
lanes2-drc-11,6,4
lanes2-drc-11,4,4
lanes2-drc-11,1,4
lanes2-drc-11,16,9
lanes2-drc-11,12,10
lanes2-drc-11,17,9
lanes2-drc-11,12,4
lanes2-drc-11,9,6
lanes2-drc-11,14,9
lanes2-drc-11,18,1
lanes2-drc-11,18,11
lanes2-drc-11,17,1
lanes2-drc-11,18,12
lanes2-drc-11,10,9
lanes2-drc-11,10,8
lanes2-drc-11,12,2
lanes2-drc-11,10,7
lanes2-drc-11,13,12
lanes2-drc-11,3,7
lanes2-drc-11,13,13
lanes2-drc-11,21,8
lanes2-drc-11,3,2
lanes2-drc-11,11,4
lanes2-drc-11,19,10
lanes2-drc-11,14,12
lanes2-drc-11,2,5
lanes2-drc-11,3,8
lanes2-drc-11,8,4
lanes2-drc-12,2,11
lanes2-drc-12,8,5
lanes2-drc-12,2,5
lanes2-drc-12,3,8
lanes2-drc-12,8,8
lanes2-drc-12,8,9
lanes2-drc-12,3,5
lanes2-drc-12,7,8
lanes2-drc-12,5,5
lanes2-drc-12,3,6
lanes2-drc-12,4,9
lanes2-drc-12,5,7
lanes2-drc-12,2,8
lanes2-drc-12,5,9
lanes2-drc-12,9,9
lanes2-drc-12,6,5
lanes2-drc-12,7,9
lanes2-drc-12,5,8
lanes2-drc-12,4,6
lanes2-drc-12,7,4
lanes2-drc-12,2,10
lanes2-drc-12,18,8
lanes2-drc-12,7,6
lanes2-drc-12,6,8
lanes2-drc-12,7,10
lanes2-drc-12,3,11
lanes2-drc-12,3,4
lanes2-drc-12,18,9
lanes2-drc-12,16,7
lanes2-drc-12,14,7
lanes2-drc-12,18,4
lanes2-drc-12,14,8
lanes2-drc-12,18,10
lanes2-drc-12,6,4
lanes2-drc-12,7,7
lanes2-drc-12,15,9
lanes2-drc-12,13,4
lanes2-drc-12,13,6
lanes2-drc-12,12,9
lanes2-drc-12,12,4
lanes2-drc-12,12,5
lanes2-drc-12,9,10
lanes2-drc-12,17,14
lanes2-drc-12,7,1
lanes2-drc-12,10,5
lanes2-drc-12,6,7
lanes2-drc-12,17,11
lanes2-drc-12,17,12
lanes2-drc-12,17,13
lanes2-drc-12,7,13
lanes2-drc-12,5,10
lanes2-drc-12,13,11
lanes2-drc-12,18,11
lanes2-drc-12,21,5
lanes2-drc-12,21,9
lanes2-drc-12,17,2
lanes2-drc-12,2,6
lanes2-drc-12,12,1
lanes2-drc-12,12,0
lanes2-drc-12,13,12
lanes2-drc-12,17,0
lanes2-drc-12,8,13
lanes2-drc-12,1,12
lanes2-drc-12,9,5
lanes2-drc-12,9,6
lanes2-drc-12,3,7
lanes2-drc-13,8,5
lanes2-drc-13,6,8
lanes2-drc-13,4,9
lanes2-drc-13,4,5
lanes2-drc-13,5,7
lanes2-drc-13,3,9
lanes2-drc-13,1,5
lanes2-drc-13,9,9
lanes2-drc-13,4,7
lanes2-drc-13,6,5
lanes2-drc-13,3,10
lanes2-drc-13,2,10
lanes2-drc-13,2,12
lanes2-drc-13,18,8
lanes2-drc-13,8,10
lanes2-drc-13,7,6
lanes2-drc-13,18,5
lanes2-drc-13,7,10
lanes2-drc-13,3,4
lanes2-drc-13,18,9
lanes2-drc-13,19,8
lanes2-drc-13,13,8
lanes2-drc-13,11,5
lanes2-drc-13,7,7
lanes2-drc-13,19,6
lanes2-drc-13,13,7
lanes2-drc-13,11,6
lanes2-drc-13,20,8
lanes2-drc-13,17,5
lanes2-drc-13,6,4
lanes2-drc-13,19,9
lanes2-drc-13,13,10
lanes2-drc-13,5,4
lanes2-drc-13,1,4
lanes2-drc-13,6,7
lanes2-drc-13,11,9
lanes2-drc-13,12,10
lanes2-drc-13,2,3
lanes2-drc-13,13,9
lanes2-drc-13,16,8
lanes2-drc-13,13,6
lanes2-drc-13,17,4
lanes2-drc-13,2,0
lanes2-drc-13,14,5
lanes2-drc-13,17,11
lanes2-drc-13,2,13
lanes2-drc-13,18,11
lanes2-drc-13,17,3
lanes2-drc-13,18,12
lanes2-drc-13,10,9
lanes2-drc-13,12,2
lanes2-drc-13,21,9
lanes2-drc-13,13,12
lanes2-drc-13,13,13
lanes2-drc-13,13,1
lanes2-drc-13,0,4
lanes2-drc-13,3,8
lanes2-drc-13,20,11
lanes2-drc-13,1,8
lanes2-drc-13,1,12
lanes2-drc-13,1,14
lanes2-drc-13,6,3
lanes2-drc-13,14,10
lanes2-drc-13,8,8
lanes2-drc-13,8,7
lanes2-drc-13,9,7
lanes2-drc-14,8,5
lanes2-drc-14,7,7
lanes2-drc-14,8,9
lanes2-drc-14,7,5
lanes2-drc-14,3,5
lanes2-drc-14,2,14
lanes2-drc-14,7,8
lanes2-drc-14,5,5
lanes2-drc-14,9,8
lanes2-drc-14,4,9
lanes2-drc-14,4,8
lanes2-drc-14,5,9
lanes2-drc-14,2,6
lanes2-drc-14,2,9
lanes2-drc-14,9,9
lanes2-drc-14,4,7
lanes2-drc-14,6,5
lanes2-drc-14,5,8
lanes2-drc-14,4,6
lanes2-drc-14,3,10
lanes2-drc-14,2,10
lanes2-drc-14,18,5
lanes2-drc-14,3,4
lanes2-drc-14,9,5
lanes2-drc-14,6,6
lanes2-drc-14,18,9
lanes2-drc-14,17,7
lanes2-drc-14,19,8
lanes2-drc-14,13,8
lanes2-drc-14,11,5
lanes2-drc-14,13,7
lanes2-drc-14,14,7
lanes2-drc-14,15,6
lanes2-drc-14,11,6
lanes2-drc-14,9,6
lanes2-drc-14,19,5
lanes2-drc-14,18,4
lanes2-drc-14,11,7
lanes2-drc-14,15,8
lanes2-drc-14,4,10
lanes2-drc-14,12,7
lanes2-drc-14,20,9
lanes2-drc-14,4,4
lanes2-drc-14,5,4
lanes2-drc-14,12,10
lanes2-drc-14,3,7
lanes2-drc-14,20,4
lanes2-drc-14,10,5
lanes2-drc-14,7,3
lanes2-drc-14,17,11
lanes2-drc-14,12,14
lanes2-drc-14,18,14
lanes2-drc-14,13,11
lanes2-drc-14,18,3
lanes2-drc-14,10,9
lanes2-drc-14,8,2
lanes2-drc-14,2,5
lanes2-drc-14,13,0
lanes2-drc-14,10,10
lanes2-drc-14,11,4
lanes2-drc-14,21,12
lanes2-drc-14,1,13
lanes2-drc-14,14,1
lanes2-drc-14,3,8
lanes2-drc-14,8,8
lanes2-drc-14,8,7
lanes2-drc-15,2,11
lanes2-drc-15,6,8
lanes2-drc-15,7,5
lanes2-drc-15,3,5
lanes2-drc-15,2,14
lanes2-drc-15,5,5
lanes2-drc-15,4,9
lanes2-drc-15,4,5
lanes2-drc-15,4,8
lanes2-drc-15,5,9
lanes2-drc-15,8,6
lanes2-drc-15,2,9
lanes2-drc-15,2,12
lanes2-drc-15,9,9
lanes2-drc-15,4,7
lanes2-drc-15,6,5
lanes2-drc-15,7,9
lanes2-drc-15,3,10
lanes2-drc-15,7,4
lanes2-drc-15,8,10
lanes2-drc-15,6,9
lanes2-drc-15,3,4
lanes2-drc-15,6,6
lanes2-drc-15,6,7
lanes2-drc-15,11,8
lanes2-drc-15,11,5
lanes2-drc-15,13,7
lanes2-drc-15,15,6
lanes2-drc-15,11,6
lanes2-drc-15,11,7
lanes2-drc-15,4,10
lanes2-drc-15,12,6
lanes2-drc-15,20,5
lanes2-drc-15,7,11
lanes2-drc-15,2,13
lanes2-drc-15,16,6
lanes2-drc-15,9,4
lanes2-drc-15,11,9
lanes2-drc-15,13,9
lanes2-drc-15,16,8
lanes2-drc-15,2,1
lanes2-drc-15,13,6
lanes2-drc-15,6,10
lanes2-drc-15,2,0
lanes2-drc-15,7,2
lanes2-drc-15,9,6
lanes2-drc-15,3,12
lanes2-drc-15,3,14
lanes2-drc-15,13,11
lanes2-drc-15,18,3
lanes2-drc-15,10,9
lanes2-drc-15,10,7
lanes2-drc-15,3,3
lanes2-drc-15,12,1
lanes2-drc-15,13,0
lanes2-drc-15,3,1
lanes2-drc-15,3,8
lanes2-drc-15,8,12
lanes2-drc-15,11,10
lanes2-drc-15,20,11
lanes2-drc-15,6,13
lanes2-drc-15,6,0
lanes2-drc-15,9,3
lanes2-drc-15,8,8
lanes2-drc-15,8,4
lanes2-drc-15,8,9
lanes2-drc-16,2,11
lanes2-drc-16,7,7
lanes2-drc-16,9,8
lanes2-drc-16,4,9
lanes2-drc-16,4,8
lanes2-drc-16,8,6
lanes2-drc-16,4,7
lanes2-drc-16,5,8
lanes2-drc-16,3,10
lanes2-drc-16,2,10
lanes2-drc-16,8,10
lanes2-drc-16,7,6
lanes2-drc-16,2,6
lanes2-drc-16,18,5
lanes2-drc-16,2,4
lanes2-drc-16,3,11
lanes2-drc-16,17,7
lanes2-drc-16,11,8
lanes2-drc-16,16,7
lanes2-drc-16,14,7
lanes2-drc-16,0,5
lanes2-drc-16,19,7
lanes2-drc-16,12,8
lanes2-drc-16,2,13
lanes2-drc-16,19,5
lanes2-drc-16,14,8
lanes2-drc-16,11,7
lanes2-drc-16,15,8
lanes2-drc-16,4,10
lanes2-drc-16,18,10
lanes2-drc-16,7,11
lanes2-drc-16,16,6
lanes2-drc-16,17,5
lanes2-drc-16,6,4
lanes2-drc-16,9,6
lanes2-drc-16,13,10
lanes2-drc-16,1,4
lanes2-drc-16,11,9
lanes2-drc-16,20,7
lanes2-drc-16,13,4
lanes2-drc-16,12,9
lanes2-drc-16,7,12
lanes2-drc-16,10,5
lanes2-drc-16,7,3
lanes2-drc-16,17,11
lanes2-drc-16,3,7
lanes2-drc-16,18,1
lanes2-drc-16,12,13
lanes2-drc-16,18,14
lanes2-drc-16,10,8
lanes2-drc-16,21,9
lanes2-drc-16,13,14
lanes2-drc-16,13,3
lanes2-drc-16,18,13
lanes2-drc-16,12,0
lanes2-drc-16,17,0
lanes2-drc-16,8,8
lanes2-drc-16,13,1
lanes2-drc-16,14,4
lanes2-drc-16,8,1
lanes2-drc-16,8,0
lanes2-drc-16,8,14
lanes2-drc-16,1,6
lanes2-drc-16,8,9
lanes2-drc-16,2,14
lanes2-drc-16,9,7
lanes2-drc-17,2,11
lanes2-drc-17,2,7
lanes2-drc-17,2,5
lanes2-drc-17,3,8
lanes2-drc-17,8,7
lanes2-drc-17,8,4
lanes2-drc-17,2,14
lanes2-drc-17,7,8
lanes2-drc-17,3,6
lanes2-drc-17,8,6
lanes2-drc-17,9,9
lanes2-drc-17,6,5
lanes2-drc-17,8,5
lanes2-drc-17,4,6
lanes2-drc-17,8,10
lanes2-drc-17,18,7
lanes2-drc-17,18,5
lanes2-drc-17,6,9
lanes2-drc-17,2,4
lanes2-drc-17,7,10
lanes2-drc-17,3,11
lanes2-drc-17,3,4
lanes2-drc-17,18,6
lanes2-drc-17,2,8
lanes2-drc-17,17,7
lanes2-drc-17,19,8
lanes2-drc-17,13,8
lanes2-drc-17,16,7
lanes2-drc-17,19,6
lanes2-drc-17,11,6
lanes2-drc-17,19,5
lanes2-drc-17,4,10
lanes2-drc-17,12,6
lanes2-drc-17,20,8
lanes2-drc-17,6,8
lanes2-drc-17,20,5
lanes2-drc-17,17,6
lanes2-drc-17,7,11
lanes2-drc-17,17,5
lanes2-drc-17,9,4
lanes2-drc-17,17,8
lanes2-drc-17,20,9
lanes2-drc-17,19,9
lanes2-drc-17,13,10
lanes2-drc-17,13,5
lanes2-drc-17,2,12
lanes2-drc-17,7,12
lanes2-drc-17,7,2
lanes2-drc-17,14,5
lanes2-drc-17,14,9
lanes2-drc-17,5,10
lanes2-drc-17,10,6
lanes2-drc-17,10,9
lanes2-drc-17,13,14
lanes2-drc-17,13,3
lanes2-drc-17,18,2
lanes2-drc-17,2,6
lanes2-drc-17,7,0
lanes2-drc-17,15,4
lanes2-drc-17,11,4
lanes2-drc-17,8,0
lanes2-drc-17,8,14
lanes2-drc-17,1,13
lanes2-drc-17,9,5
lanes2-drc-17,2,13
lanes2-drc-17,9,6
lanes2-drc-18,2,11
lanes2-drc-18,2,7
lanes2-drc-18,8,9
lanes2-drc-18,3,5
lanes2-drc-18,9,7
lanes2-drc-18,7,8
lanes2-drc-18,4,9
lanes2-drc-18,4,5
lanes2-drc-18,4,8
lanes2-drc-18,5,7
lanes2-drc-18,1,5
lanes2-drc-18,8,6
lanes2-drc-18,2,8
lanes2-drc-18,6,5
lanes2-drc-18,5,8
lanes2-drc-18,4,6
lanes2-drc-18,7,4
lanes2-drc-18,2,10
lanes2-drc-18,18,8
lanes2-drc-18,18,5
lanes2-drc-18,2,4
lanes2-drc-18,18,9
lanes2-drc-18,17,7
lanes2-drc-18,6,8
lanes2-drc-18,13,8
lanes2-drc-18,18,10
lanes2-drc-18,20,8
lanes2-drc-18,17,6
lanes2-drc-18,20,5
lanes2-drc-18,17,8
lanes2-drc-18,20,9
lanes2-drc-18,19,9
lanes2-drc-18,5,4
lanes2-drc-18,11,9
lanes2-drc-18,2,12
lanes2-drc-18,13,4
lanes2-drc-18,9,10
lanes2-drc-18,2,0
lanes2-drc-18,10,5
lanes2-drc-18,17,11
lanes2-drc-18,17,13
lanes2-drc-18,15,5
lanes2-drc-18,18,1
lanes2-drc-18,12,13
lanes2-drc-18,5,10
lanes2-drc-18,7,7
lanes2-drc-18,3,13
lanes2-drc-18,21,9
lanes2-drc-18,3,3
lanes2-drc-18,13,3
lanes2-drc-18,18,13
lanes2-drc-18,15,10
lanes2-drc-18,7,14
lanes2-drc-18,13,2
lanes2-drc-18,0,4
lanes2-drc-18,14,4
lanes2-drc-18,6,7
lanes2-drc-18,8,12
lanes2-drc-18,1,11
lanes2-drc-18,16,3
lanes2-drc-18,14,11
lanes2-drc-18,4,13
lanes2-drc-18,11,12
lanes2-drc-18,2,6
lanes2-drc-18,2,13
lanes2-drc-18,3,7
lanes2-drc-19,8,5
lanes2-drc-19,6,8
lanes2-drc-19,8,4
lanes2-drc-19,8,9
lanes2-drc-19,7,5
lanes2-drc-19,3,5
lanes2-drc-19,2,14
lanes2-drc-19,5,5
lanes2-drc-19,9,8
lanes2-drc-19,3,6
lanes2-drc-19,4,9
lanes2-drc-19,5,9
lanes2-drc-19,2,12
lanes2-drc-19,3,9
lanes2-drc-19,8,6
lanes2-drc-19,4,7
lanes2-drc-19,6,5
lanes2-drc-19,7,9
lanes2-drc-19,5,8
lanes2-drc-19,4,6
lanes2-drc-19,7,4
lanes2-drc-19,18,8
lanes2-drc-19,8,10
lanes2-drc-19,7,7
lanes2-drc-19,7,10
lanes2-drc-19,13,8
lanes2-drc-19,16,7
lanes2-drc-19,19,6
lanes2-drc-19,13,7
lanes2-drc-19,11,6
lanes2-drc-19,14,8
lanes2-drc-19,11,7
lanes2-drc-19,15,8
lanes2-drc-19,17,5
lanes2-drc-19,2,6
lanes2-drc-19,9,4
lanes2-drc-19,17,8
lanes2-drc-19,20,6
lanes2-drc-19,20,7
lanes2-drc-19,13,9
lanes2-drc-19,12,9
lanes2-drc-19,6,10
lanes2-drc-19,20,4
lanes2-drc-19,17,12
lanes2-drc-19,3,12
lanes2-drc-19,9,5
lanes2-drc-19,18,12
lanes2-drc-19,12,3
lanes2-drc-19,10,8
lanes2-drc-19,21,9
lanes2-drc-19,10,7
lanes2-drc-19,17,2
lanes2-drc-19,18,2
lanes2-drc-19,7,0
lanes2-drc-19,13,2
lanes2-drc-19,3,2
lanes2-drc-19,2,13
lanes2-drc-19,21,7
lanes2-drc-19,11,10
lanes2-drc-19,1,7
lanes2-drc-19,21,3
lanes2-drc-19,4,2
lanes2-drc-19,11,12
lanes2-drc-19,9,6
lanes2-drc-19,2,5
lanes2-drc-19,3,8
lanes2-drc-20,2,7
lanes2-drc-20,8,5
lanes2-drc-20,2,14
lanes2-drc-20,7,8
lanes2-drc-20,4,8
lanes2-drc-20,5,7
lanes2-drc-20,5,9
lanes2-drc-20,1,5
lanes2-drc-20,8,6
lanes2-drc-20,2,9
lanes2-drc-20,9,9
lanes2-drc-20,4,7
lanes2-drc-20,6,8
lanes2-drc-20,7,4
lanes2-drc-20,7,6
lanes2-drc-20,18,5
lanes2-drc-20,2,4
lanes2-drc-20,7,10
lanes2-drc-20,3,4
lanes2-drc-20,18,6
lanes2-drc-20,18,9
lanes2-drc-20,19,8
lanes2-drc-20,13,8
lanes2-drc-20,2,12
lanes2-drc-20,13,7
lanes2-drc-20,14,7
lanes2-drc-20,15,7
lanes2-drc-20,19,5
lanes2-drc-20,11,7
lanes2-drc-20,15,8
lanes2-drc-20,7,11
lanes2-drc-20,20,9
lanes2-drc-20,16,9
lanes2-drc-20,12,10
lanes2-drc-20,2,6
lanes2-drc-20,2,1
lanes2-drc-20,12,5
lanes2-drc-20,9,10
lanes2-drc-20,7,12
lanes2-drc-20,7,1
lanes2-drc-20,7,3
lanes2-drc-20,17,13
lanes2-drc-20,20,10
lanes2-drc-20,7,13
lanes2-drc-20,18,1
lanes2-drc-20,2,13
lanes2-drc-20,5,10
lanes2-drc-20,12,2
lanes2-drc-20,12,0
lanes2-drc-20,8,2
lanes2-drc-20,15,10
lanes2-drc-20,19,4
lanes2-drc-20,3,1
lanes2-drc-20,21,6
lanes2-drc-20,0,4
lanes2-drc-20,21,7
lanes2-drc-20,9,6
lanes2-drc-20,3,0
lanes2-drc-20,11,4
lanes2-drc-20,19,10
lanes2-drc-20,1,9
lanes2-drc-20,15,3
lanes2-drc-20,16,13
lanes2-drc-20,3,7
lanes2-drc-20,8,7
lanes2-drc-20,3,5
lanes2-drc-21,2,11
lanes2-drc-21,8,5
lanes2-drc-21,7,5
lanes2-drc-21,2,14
lanes2-drc-21,9,7
lanes2-drc-21,7,8
lanes2-drc-21,5,5
lanes2-drc-21,3,6
lanes2-drc-21,4,9
lanes2-drc-21,4,5
lanes2-drc-21,5,7
lanes2-drc-21,3,9
lanes2-drc-21,2,8
lanes2-drc-21,8,6
lanes2-drc-21,7,9
lanes2-drc-21,7,4
lanes2-drc-21,2,10
lanes2-drc-21,18,8
lanes2-drc-21,8,10
lanes2-drc-21,2,4
lanes2-drc-21,3,4
lanes2-drc-21,18,6
lanes2-drc-21,18,9
lanes2-drc-21,6,8
lanes2-drc-21,19,8
lanes2-drc-21,19,6
lanes2-drc-21,15,7
lanes2-drc-21,18,4
lanes2-drc-21,15,8
lanes2-drc-21,18,10
lanes2-drc-21,12,7
lanes2-drc-21,17,5
lanes2-drc-21,1,4
lanes2-drc-21,12,10
lanes2-drc-21,2,12
lanes2-drc-21,20,7
lanes2-drc-21,17,9
lanes2-drc-21,2,2
lanes2-drc-21,13,4
lanes2-drc-21,2,1
lanes2-drc-21,12,12
lanes2-drc-21,12,11
lanes2-drc-21,12,5
lanes2-drc-21,20,4
lanes2-drc-21,10,5
lanes2-drc-21,9,5
lanes2-drc-21,7,2
lanes2-drc-21,18,0
lanes2-drc-21,15,5
lanes2-drc-21,18,14
lanes2-drc-21,18,11
lanes2-drc-21,3,13
lanes2-drc-21,12,0
lanes2-drc-21,15,10
lanes2-drc-21,18,2
lanes2-drc-21,21,6
lanes2-drc-21,2,13
lanes2-drc-21,8,12
lanes2-drc-21,3,0
lanes2-drc-21,8,0
lanes2-drc-21,1,11
lanes2-drc-21,1,12
lanes2-drc-21,16,13
lanes2-drc-21,3,7
lanes2-drc-21,8,7
lanes2-drc-21,8,4
lanes2-drc-22,2,11
lanes2-drc-22,2,7
lanes2-drc-22,5,5
lanes2-drc-22,9,8
lanes2-drc-22,3,6
lanes2-drc-22,4,9
lanes2-drc-22,4,5
lanes2-drc-22,5,7
lanes2-drc-22,3,9
lanes2-drc-22,5,6
lanes2-drc-22,8,6
lanes2-drc-22,2,9
lanes2-drc-22,8,5
lanes2-drc-22,6,5
lanes2-drc-22,2,10
lanes2-drc-22,18,8
lanes2-drc-22,8,10
lanes2-drc-22,7,6
lanes2-drc-22,2,4
lanes2-drc-22,7,10
lanes2-drc-22,6,6
lanes2-drc-22,11,5
lanes2-drc-22,19,7
lanes2-drc-22,6,8
lanes2-drc-22,11,7
lanes2-drc-22,20,8
lanes2-drc-22,20,5
lanes2-drc-22,7,11
lanes2-drc-22,17,8
lanes2-drc-22,6,4
lanes2-drc-22,4,4
lanes2-drc-22,5,4
lanes2-drc-22,20,6
lanes2-drc-22,2,3
lanes2-drc-22,2,6
lanes2-drc-22,12,9
lanes2-drc-22,12,11
lanes2-drc-22,9,10
lanes2-drc-22,17,14
lanes2-drc-22,2,0
lanes2-drc-22,7,2
lanes2-drc-22,17,11
lanes2-drc-22,17,13
lanes2-drc-22,15,5
lanes2-drc-22,3,12
lanes2-drc-22,9,5
lanes2-drc-22,12,14
lanes2-drc-22,10,8
lanes2-drc-22,10,7
lanes2-drc-22,13,3
lanes2-drc-22,15,10
lanes2-drc-22,18,2
lanes2-drc-22,19,4
lanes2-drc-22,3,1
lanes2-drc-22,21,6
lanes2-drc-22,0,4
lanes2-drc-22,2,13
lanes2-drc-22,10,10
lanes2-drc-22,20,12
lanes2-drc-22,8,0
lanes2-drc-22,11,10
lanes2-drc-22,15,3
lanes2-drc-22,11,13
lanes2-drc-22,2,5
lanes2-drc-22,8,9
lanes2-drc-22,9,7
lanes2-drc-23,2,7
lanes2-drc-23,6,8
lanes2-drc-23,9,7
lanes2-drc-23,9,8
lanes2-drc-23,4,9
lanes2-drc-23,4,8
lanes2-drc-23,5,7
lanes2-drc-23,5,6
lanes2-drc-23,8,6
lanes2-drc-23,7,9
lanes2-drc-23,5,8
lanes2-drc-23,4,6
lanes2-drc-23,7,7
lanes2-drc-23,18,8
lanes2-drc-23,18,7
lanes2-drc-23,18,5
lanes2-drc-23,2,4
lanes2-drc-23,7,10
lanes2-drc-23,3,4
lanes2-drc-23,18,9
lanes2-drc-23,19,8
lanes2-drc-23,13,8
lanes2-drc-23,16,7
lanes2-drc-23,2,6
lanes2-drc-23,11,5
lanes2-drc-23,13,7
lanes2-drc-23,0,5
lanes2-drc-23,12,8
lanes2-drc-23,15,7
lanes2-drc-23,14,8
lanes2-drc-23,18,10
lanes2-drc-23,20,5
lanes2-drc-23,17,6
lanes2-drc-23,16,6
lanes2-drc-23,2,13
lanes2-drc-23,6,4
lanes2-drc-23,20,9
lanes2-drc-23,14,6
lanes2-drc-23,20,6
lanes2-drc-23,2,3
lanes2-drc-23,13,9
lanes2-drc-23,2,1
lanes2-drc-23,13,6
lanes2-drc-23,13,5
lanes2-drc-23,12,12
lanes2-drc-23,9,6
lanes2-drc-23,12,11
lanes2-drc-23,17,4
lanes2-drc-23,7,12
lanes2-drc-23,7,1
lanes2-drc-23,10,5
lanes2-drc-23,7,3
lanes2-drc-23,17,11
lanes2-drc-23,20,10
lanes2-drc-23,18,3
lanes2-drc-23,10,8
lanes2-drc-23,3,8
lanes2-drc-23,21,9
lanes2-drc-23,18,13
lanes2-drc-23,8,3
lanes2-drc-23,15,10
lanes2-drc-23,3,1
lanes2-drc-23,20,11
lanes2-drc-23,8,7
lanes2-drc-23,8,9
lanes2-drc-23,7,5
