=======================================
Kokshetau-DTC interface specification
=======================================

1 Overview
==========

The block dtc_top has six traffic interfaces on clk, an APB register interface on pclk, and clock, reset and test ports. Every traffic interface is a valid and ready link, and every output is driven from a register. Host reads and writes enter on the west edge (tl_rd, tl_wr). Translated reads, translated writes, compare results and reference-count updates are exchanged with the schedulers and the data path on the east edge (sch_rd, sch_wr, sch_cmp, sch_rc), as are the table walks (walk_req, walk_rsp). The function and the internal structure are given in Kokshetau-DTC specification.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The following table gives the clock, reset and test ports.

+------------------+-------+--------+-----------+----------------------------------------------+
| Name             | Dir   | Width  | Clock     | Description                                  |
+==================+=======+========+===========+==============================================+
| clk              | in    | 1      |           | Core clock, 800 MHz (1.25 ns).               |
+------------------+-------+--------+-----------+----------------------------------------------+
| rst_n            | in    | 1      | clk       | Core reset, active low, asserted             |
|                  |       |        |           | asynchronously and released through a        |
|                  |       |        |           | synchronizer.                                |
+------------------+-------+--------+-----------+----------------------------------------------+
| pclk             | in    | 1      |           | APB clock, 100 MHz (10 ns), asynchronous to  |
|                  |       |        |           | clk.                                         |
+------------------+-------+--------+-----------+----------------------------------------------+
| presetn          | in    | 1      | pclk      | APB reset, active low, asserted              |
|                  |       |        |           | asynchronously and released through a        |
|                  |       |        |           | synchronizer.                                |
+------------------+-------+--------+-----------+----------------------------------------------+
| scan_en          | in    | 1      | clk, pclk | Scan shift enable. Low in func.              |
+------------------+-------+--------+-----------+----------------------------------------------+
| scan_mode        | in    | 1      | clk, pclk | Test mode. Low in func and high in shift.    |
|                  |       |        |           | The reset synchronizers have no bypass and   |
|                  |       |        |           | work the same in every mode.                 |
+------------------+-------+--------+-----------+----------------------------------------------+
| scan_in          | in    | 5      | clk, pclk | Chains 0 to 3 on clk (through the slices)    |
|                  |       |        |           | and chain 4 on pclk.                         |
+------------------+-------+--------+-----------+----------------------------------------------+
| scan_out         | out   | 5      | clk, pclk | Chain outputs. In the RTL bits 0 to 3 come   |
|                  |       |        |           | from the last slice and bit 4 is tied low.   |
|                  |       |        |           | The layout stitches the top's own flops in   |
|                  |       |        |           | front of each.                               |
+------------------+-------+--------+-----------+----------------------------------------------+

2.2 Read requests
-----------------

The following table gives the read request ports.

+------------------+-------+--------+-----------+----------------------------------------------+
| Name             | Dir   | Width  | Clock     | Description                                  |
+==================+=======+========+===========+==============================================+
| tl_rd_valid      | in    | 1      | clk       | A read request is offered.                   |
+------------------+-------+--------+-----------+----------------------------------------------+
| tl_rd_ready      | out   | 1      | clk       | The block takes the request.                 |
+------------------+-------+--------+-----------+----------------------------------------------+
| tl_rd_addr       | in    | 40     | clk       | Host line address (byte address bits         |
|                  |       |        |           | [45:6]).                                     |
+------------------+-------+--------+-----------+----------------------------------------------+
| tl_rd_tag        | in    | 12     | clk       | Returned unchanged on sch_rd_tag.            |
+------------------+-------+--------+-----------+----------------------------------------------+

2.3 Write requests
------------------

The following table gives the write request ports.

+------------------+-------+--------+-----------+----------------------------------------------+
| Name             | Dir   | Width  | Clock     | Description                                  |
+==================+=======+========+===========+==============================================+
| tl_wr_valid      | in    | 1      | clk       | A write request is offered.                  |
+------------------+-------+--------+-----------+----------------------------------------------+
| tl_wr_ready      | out   | 1      | clk       | The block takes the request.                 |
+------------------+-------+--------+-----------+----------------------------------------------+
| tl_wr_addr       | in    | 40     | clk       | Host line address.                           |
+------------------+-------+--------+-----------+----------------------------------------------+
| tl_wr_tag        | in    | 12     | clk       | Returned unchanged on sch_wr_tag.            |
+------------------+-------+--------+-----------+----------------------------------------------+
| tl_wr_unique     | in    | 1      | clk       | Skip the FP lookup and take a fresh line,    |
|                  |       |        |           | which is then inserted into the FP cache.    |
+------------------+-------+--------+-----------+----------------------------------------------+
| tl_wr_data       | in    | 512    | clk       | The write line. It is only hashed and is not |
|                  |       |        |           | stored.                                      |
+------------------+-------+--------+-----------+----------------------------------------------+

2.4 Translated reads
--------------------

The following table gives the translated read ports.

+------------------+-------+--------+-----------+----------------------------------------------+
| Name             | Dir   | Width  | Clock     | Description                                  |
+==================+=======+========+===========+==============================================+
| sch_rd_valid     | out   | 1      | clk       | A translated read is offered.                |
+------------------+-------+--------+-----------+----------------------------------------------+
| sch_rd_ready     | in    | 1      | clk       | The scheduler takes it.                      |
+------------------+-------+--------+-----------+----------------------------------------------+
| sch_rd_ptr       | out   | 32     | clk       | Pointer of the host line, 0 when unmapped.   |
+------------------+-------+--------+-----------+----------------------------------------------+
| sch_rd_tag       | out   | 12     | clk       | The read's tl_rd_tag.                        |
+------------------+-------+--------+-----------+----------------------------------------------+
| sch_rd_unmapped  | out   | 1      | clk       | High when sch_rd_ptr is 0.                   |
+------------------+-------+--------+-----------+----------------------------------------------+

2.5 Translated writes and compare results
-----------------------------------------

The following table gives the translated write ports and the compare result ports.

+------------------+-------+--------+-----------+----------------------------------------------+
| Name             | Dir   | Width  | Clock     | Description                                  |
+==================+=======+========+===========+==============================================+
| sch_wr_valid     | out   | 1      | clk       | A translated write is offered.               |
+------------------+-------+--------+-----------+----------------------------------------------+
| sch_wr_ready     | in    | 1      | clk       | The data path takes it.                      |
+------------------+-------+--------+-----------+----------------------------------------------+
| sch_wr_ptr       | out   | 32     | clk       | The line to which the data is written, or    |
|                  |       |        |           | with which it is compared when dup is high.  |
+------------------+-------+--------+-----------+----------------------------------------------+
| sch_wr_tag       | out   | 12     | clk       | The write's tl_wr_tag.                       |
+------------------+-------+--------+-----------+----------------------------------------------+
| sch_wr_dup       | out   | 1      | clk       | The pointer is a duplicate candidate. The    |
|                  |       |        |           | data path compares the bytes and returns one |
|                  |       |        |           | result on sch_cmp.                           |
+------------------+-------+--------+-----------+----------------------------------------------+
| sch_cmp_valid    | in    | 1      | clk       | A compare result is offered.                 |
+------------------+-------+--------+-----------+----------------------------------------------+
| sch_cmp_ready    | out   | 1      | clk       | The block takes it. High only while a result |
|                  |       |        |           | is owed, the compare relay has a place and   |
|                  |       |        |           | ENABLE has been written 1 since the last     |
|                  |       |        |           | core reset (section 4.4).                    |
+------------------+-------+--------+-----------+----------------------------------------------+
| sch_cmp_match    | in    | 1      | clk       | 1 when the bytes are equal. 0 when they      |
|                  |       |        |           | differ, and the block then sends the write   |
|                  |       |        |           | again with a fresh pointer.                  |
+------------------+-------+--------+-----------+----------------------------------------------+

2.6 Reference-count updates
---------------------------

The following table gives the reference-count update ports.

+------------------+-------+--------+-----------+----------------------------------------------+
| Name             | Dir   | Width  | Clock     | Description                                  |
+==================+=======+========+===========+==============================================+
| sch_rc_valid     | out   | 1      | clk       | An update is offered.                        |
+------------------+-------+--------+-----------+----------------------------------------------+
| sch_rc_ready     | in    | 1      | clk       | The reference-count keeper takes it.         |
+------------------+-------+--------+-----------+----------------------------------------------+
| sch_rc_inc_valid | out   | 1      | clk       | sch_rc_inc_ptr gains one reference. Low      |
|                  |       |        |           | whenever sch_rc_valid is low.                |
+------------------+-------+--------+-----------+----------------------------------------------+
| sch_rc_inc_ptr   | out   | 32     | clk       | Line that gains a reference.                 |
+------------------+-------+--------+-----------+----------------------------------------------+
| sch_rc_dec_valid | out   | 1      | clk       | sch_rc_dec_ptr loses one reference. Low      |
|                  |       |        |           | whenever sch_rc_valid is low.                |
+------------------+-------+--------+-----------+----------------------------------------------+
| sch_rc_dec_ptr   | out   | 32     | clk       | Line that loses a reference.                 |
+------------------+-------+--------+-----------+----------------------------------------------+

2.7 Table walks
---------------

The following table gives the walk request and walk response ports.

+------------------+-------+--------+-----------+----------------------------------------------+
| Name             | Dir   | Width  | Clock     | Description                                  |
+==================+=======+========+===========+==============================================+
| walk_req_valid   | out   | 1      | clk       | A walk request is offered.                   |
+------------------+-------+--------+-----------+----------------------------------------------+
| walk_req_ready   | in    | 1      | clk       | The walk responder takes it.                 |
+------------------+-------+--------+-----------+----------------------------------------------+
| walk_req_addr    | out   | 40     | clk       | DRAM line address.                           |
+------------------+-------+--------+-----------+----------------------------------------------+
| walk_req_write   | out   | 1      | clk       | 1 for a posted write of one 32-bit word,     |
|                  |       |        |           | which gets no response. 0 for a read of the  |
|                  |       |        |           | whole line.                                  |
+------------------+-------+--------+-----------+----------------------------------------------+
| walk_req_word    | out   | 4      | clk       | Word index within the line. Used only by     |
|                  |       |        |           | writes.                                      |
+------------------+-------+--------+-----------+----------------------------------------------+
| walk_req_wdata   | out   | 32     | clk       | Word to write. Used only by writes.          |
+------------------+-------+--------+-----------+----------------------------------------------+
| walk_req_id      | out   | 8      | clk       | Walk id {slice[2:0], entry[4:0]}.            |
+------------------+-------+--------+-----------+----------------------------------------------+
| walk_rsp_valid   | in    | 1      | clk       | A read response is offered.                  |
+------------------+-------+--------+-----------+----------------------------------------------+
| walk_rsp_ready   | out   | 1      | clk       | The block takes it. High once ENABLE has     |
|                  |       |        |           | been written 1 since the last core reset     |
|                  |       |        |           | (section 6.2).                               |
+------------------+-------+--------+-----------+----------------------------------------------+
| walk_rsp_id      | in    | 8      | clk       | The id of the read that it answers.          |
+------------------+-------+--------+-----------+----------------------------------------------+
| walk_rsp_data    | in    | 512    | clk       | The whole line. Word w is data[32w+31:32w].  |
+------------------+-------+--------+-----------+----------------------------------------------+

2.8 APB
-------

The register interface is an APB slave with wait states and error responses, as the following table gives.

+------------------+-------+--------+-----------+----------------------------------------------+
| Name             | Dir   | Width  | Clock     | Description                                  |
+==================+=======+========+===========+==============================================+
| apb_psel         | in    | 1      | pclk      | Select.                                      |
+------------------+-------+--------+-----------+----------------------------------------------+
| apb_penable      | in    | 1      | pclk      | Access phase.                                |
+------------------+-------+--------+-----------+----------------------------------------------+
| apb_pwrite       | in    | 1      | pclk      | 1 for a write.                               |
+------------------+-------+--------+-----------+----------------------------------------------+
| apb_paddr        | in    | 12     | pclk      | Byte address. Bits [1:0] are ignored.        |
+------------------+-------+--------+-----------+----------------------------------------------+
| apb_pwdata       | in    | 32     | pclk      | Write data.                                  |
+------------------+-------+--------+-----------+----------------------------------------------+
| apb_prdata       | out   | 32     | pclk      | Read data, valid with pready.                |
+------------------+-------+--------+-----------+----------------------------------------------+
| apb_pready       | out   | 1      | pclk      | Ends the access.                             |
+------------------+-------+--------+-----------+----------------------------------------------+
| apb_pslverr      | out   | 1      | pclk      | Error response, valid with pready.           |
+------------------+-------+--------+-----------+----------------------------------------------+

3 Handshake rule
================

A transfer takes place on a rising clk edge at which valid and ready are both high. Once valid is high it stays high, with its payload unchanged, until the transfer. The block obeys this on its outputs, and the environment must obey it on the block's inputs. A ready may rise and fall in any cycle, whether valid is high or not. The block's readys come from registers and never depend on a valid in the same cycle. The only exception is a core reset, which drops every output in flight (section 7).

An APB access follows the usual setup and access phases. An access completes within 16 pclk cycles of its access phase while clk runs, because the bridge crosses into clk and back.

4 Translation
=============

4.1 Address and fingerprint split
---------------------------------

The LP cache is indexed by the host line address and the FP cache by the write line's fingerprint, as the following table gives.

+------------------------+--------------------------------+--------------------------------+
| Field                  | LP cache (address addr)        | FP cache (fingerprint fp)      |
+========================+================================+================================+
| Slice                  | addr[2:0]                      | fp[2:0]                        |
+------------------------+--------------------------------+--------------------------------+
| Set (256)              | addr[10:3]                     | fp[10:3]                       |
+------------------------+--------------------------------+--------------------------------+
| Macro half and word    | half addr[10], word addr[9:3]  | half fp[10], word fp[9:3]      |
+------------------------+--------------------------------+--------------------------------+
| Stored key             | tag addr[39:11], 29 bits       | partial fingerprint fp[40:11], |
|                        |                                | 30 bits                        |
+------------------------+--------------------------------+--------------------------------+
| Ways                   | 4                              | 2                              |
+------------------------+--------------------------------+--------------------------------+
| Miss-status key        | addr[39:3], 37 bits            | none                           |
+------------------------+--------------------------------+--------------------------------+

The fingerprint fp[63:0] is the CRC-64 of tl_wr_data with the ECMA-182 polynomial 0x42F0E1EBA9EA3693, an initial value of 0, no reflection and no final XOR. The message bits are taken from data[511] down to data[0]. Bit by bit, with d the next message bit, the feedback is fb = crc[63] ^ d, and the new value is {crc[62:0], 1'b0}, XORed with the polynomial when fb is 1. The following table gives test vectors. The bytes of the second and third vectors are listed from data[511:504] down.

+------------------------------------+------------------------+------------------------+
| tl_wr_data                         | fp                     | Slice, set, partial    |
+====================================+========================+========================+
| 512'h1                             | 0x42F0E1EBA9EA3693     | 3, 0xD2, 0x3D753D46    |
+------------------------------------+------------------------+------------------------+
| bytes 0x00, 0x01, ..., 0x3F        | 0x30EC7F7B5EA3BD0B     | 3, 0xA1, 0x2F6BD477    |
+------------------------------------+------------------------+------------------------+
| every byte 0xA5                    | 0xF9CCDAD786F01AE5     | 5, 0x5C, 0x1AF0DE03    |
+------------------------------------+------------------------+------------------------+

4.2 Reads
---------

A read returns the line's pointer as of the read's acceptance, counting every write accepted before it. A read and a write accepted in the same cycle are ordered read first. sch_rd_unmapped is high exactly when the pointer is 0. The tag is returned unchanged, and the block does not require tags to be unique.

4.3 Writes
----------

The old pointer of a write is the line's pointer after every earlier write to the line. The new pointer is the FP candidate when the fingerprint hits (dup high). It is a fresh pointer from the allocator (dup low) when the fingerprint misses, when the write is unique, when the candidate's line has not yet been filled, or when FP_INVALIDATE dropped the candidate (section 6.3). A candidate's line is filled by the write that took the pointer fresh. The candidate is used only after that write's sch_wr handshake, and a write whose candidate's line was filled only shortly before may also take a fresh pointer. After an FP miss or a unique write the fresh pointer is inserted into the FP cache under the write's fingerprint. A fresh pointer that replaces a candidate is not inserted. The write then gives the following outputs.

- One translated write on sch_wr {ptr = new, tag, dup}.
- One reference-count update on sch_rc {inc new, dec old}. The decrement is dropped when old is 0. Both halves are dropped when new equals old, and then no update is sent.

The order between sch_wr and sch_rc of one write is free. The writes of one line are applied in acceptance order. The tag is returned unchanged, and the block does not require write tags to be unique.

4.4 Duplicate compare
---------------------

Every sch_wr handshake with dup high is answered by exactly one sch_cmp transfer, and the results come in the order of those handshakes. The data path sends a result only after the handshake that it answers. A result of 1 ends the write. A result of 0 makes the block take a fresh pointer Q and send a second translated write {ptr = Q, the same tag, dup low} and an update {inc Q, dec P}, where P is the candidate. The line's pointer is then Q. Q is not inserted into the FP cache.

The block holds up to 16 results owed. A dup write is offered on sch_wr only while fewer than 16 results are owed, so a further dup write, and every translated write behind it, waits until a result has been taken. sch_cmp_ready is high only while a result is owed, the compare relay has a place and ENABLE has been written 1 since the last core reset. A result offered while none is owed is not taken.

Reads of the line and later writes to it wait until the write's last sch_wr handshake, and for a dup write until its result of 1 or the handshake of its second write.

4.5 Allocator
-------------

The allocator hands out pointers next, next+1 and so on from the region [ALLOC_BASE, ALLOC_LIMIT), and ALLOC_NEXT shows next. Pointer 0 is never handed out, so a region that contains 0 is refused. tl_wr_ready is low while ALLOC_LIMIT - next is no more than the accepted writes that have no pointer yet plus the dup writes that await their compare result. STATUS.ALLOC_LOW is high in the same state, and from a core reset until a region is loaded. A new region is loaded by one write (section 6.3). If it holds fewer pointers than the reservations, the surplus writes wait for the next region. FP_INV_BUSY does not wait for these writes, so software can write CMD.FP_INVALIDATE and then give the next region (section 6.3). This holds also when FP_INVALIDATE is written together with LP_FLUSH or while LP_FLUSH is busy. LP_FLUSH_BUSY stays 1 until the next region is given when a write that waits for a pointer, or a dup write whose failed compare waits for one, has its line dirty in the LP cache, because the flush writes that line back only after the write.

4.6 Latency and throughput
--------------------------

The hit latency of a read is the number of cycles from its tl_rd handshake (cycle 0) to the first cycle in which sch_rd_valid is high with that read. A read that hits in the LP cache and is not held has a hit latency of 8 or 9 while sch_rd_ready is high, unless its slice has lost read-lane cycles to remap starts or auxiliary accesses of the same LP half (bank conflicts) while taking a read every cycle. It is 9 after the translated-read merge has given a cycle to a late read, until a cycle without a read comes (Kokshetau-DTC specification, sections 3.1, 3.11 and 4.2). After two cycles lost to bank conflicts, the slice's next hits miss their deadline and leave as late reads in free cycles of sch_rd. The merge asks for the free cycle of O39 only for a late read at the head of its slice's read buffer, so while newer hits of that slice keep arriving ahead of it, such a hit waits until O36 stops read acceptance. Beside a burst of 24 or 40 writes to one slice, with a read of the burst's LP half offered after each write, such hits took up to 127 and 132 cycles at 16 entries, 127 and 87 at 20 entries and 9 at 8 entries (test=latency, case bank conflicts beside a write burst, at commit 294968c). The testbench reports hit_latency_max, the largest hit latency over the read hits that were not held, and the specification's limit is 9.

The block accepts one read and one write in every cycle when every output's ready is held high, every compare result is returned at once, reads and writes go to cached lines, the writes are spread over the slices and the allocator region holds enough pointers. A burst of writes to one slice can hold tl_wr_ready low while its remaps fill the slice's miss-status entries, each for about 40 cycles (Kokshetau-DTC specification, section 8.2). The testbench reports read_accepts_per_kcycle and write_accepts_per_kcycle, the transfers per 1,000 cycles over at least 2,000 cycles after warm-up, and the goal for each is 1,000. A read that stays in flight stops tl_rd_ready once 96 to 127 later reads have been accepted (O36). Because sch_rd can carry only one read a cycle, a held read finds a free cycle only where another held read or an idle tl_rd cycle left one, and tl_rd_ready falls for single cycles to make one (O39). The read rate is therefore somewhat below 1,000 when reads are held. A read held behind an older write of its line (O2) holds no other read, even while that write waits for an entry of its slice, so long as fewer than 32 reads of its slice are held. Every other hit then keeps a latency of 8 or 9, bank conflicts aside, and tl_rd_ready falls for the held reads only as O36 and O39 give. A slice that holds 32 reads takes its next read once one of them leaves, and until then the reads of every slice wait behind that read.

5 Pointer table and walks
=========================

5.1 Table format
----------------

The pointer table has two levels in DRAM, with sixteen 32-bit words in each 64-byte line. TABLE_BASE holds bits [39:8] of the level-1 table's DRAM line address, so the table is aligned to 256 lines. The following table gives the two reads of a walk.

+----------+------------------------------------------+--------------+----------------------+
| Level    | DRAM line address                        | Word         | Word holds           |
+==========+==========================================+==============+======================+
| 1        | {TABLE_BASE + addr[39:16], addr[15:8]}   | addr[7:4]    | V1, the line address |
|          | (a 32-bit add)                           |              | of a level-2 line    |
+----------+------------------------------------------+--------------+----------------------+
| 2        | {8'b0, V1}                               | addr[3:0]    | the host line's      |
|          |                                          |              | pointer              |
+----------+------------------------------------------+--------------+----------------------+

V1 = 0 means that the whole level-2 line is absent. Every host line that it would cover is unmapped, and no level-2 read is made. The following example walks addr = 0x123456789A with TABLE_BASE = 0x00100000.

+--------------------------------+------------------------------------------+
| Item                           | Value                                    |
+================================+==========================================+
| LP slice, set, tag             | 2, 0x13, 0x2468ACF                       |
+--------------------------------+------------------------------------------+
| Level-1 line and word          | 0x0022345678, word 9                     |
+--------------------------------+------------------------------------------+
| Level-2 line and word          | {8'b0, V1}, word 0xA                     |
+--------------------------------+------------------------------------------+

5.2 Walk requests
-----------------

A read miss, and a write whose line misses, read level 1 and then level 2 unless V1 is 0. A write-back reads level 1 and then sends a posted write of its pointer to the level-2 word (walk_req_write high, walk_req_word = addr[3:0], walk_req_wdata = pointer). If V1 is 0, the write is dropped and STATUS.TABLE_ERR is set.

The walk id is {slice, entry}, and the entry is below MSHR_ENTRIES. An id has at most one read outstanding and is used again only after its response has been taken or after a core reset. Walk writes carry the id of their entry but get no response. The walk requests of one slice leave in the order the slice makes them, and the order across slices is free.

5.3 Walk responder duties
-------------------------

The walk responder must answer every walk read once, with the whole line. Responses may come in any order, with two rules on writes.

- A walk read must return every walk write to the same DRAM line that was accepted on walk_req before it.
- Walk writes to one DRAM line must be applied in the order in which they were accepted on walk_req. A responder may delay writes but never reorder two writes of one line.

The responder shares the core reset, so that no response to a request made before rst_n falls arrives after it. The block takes and drops a response whose id has no read outstanding.

6 Registers
===========

6.1 Register map
----------------

The registers are in the clk domain and are reached over APB. The following table gives the map.

+----------+----------------+------------------+------------+----------------------------+
| Offset   | Name           | Access           | Reset      | Content                    |
+==========+================+==================+============+============================+
| 0x000    | CTRL           | RW               | 0x00000000 | control                    |
+----------+----------------+------------------+------------+----------------------------+
| 0x004    | CMD            | WO, reads 0      | 0x00000000 | commands                   |
+----------+----------------+------------------+------------+----------------------------+
| 0x008    | STATUS         | RO, bit 4 W1C    | 0x00000008 | status                     |
+----------+----------------+------------------+------------+----------------------------+
| 0x00C    | TABLE_BASE     | RW               | 0x00000000 | level-1 table base         |
+----------+----------------+------------------+------------+----------------------------+
| 0x010    | ALLOC_BASE     | RW               | 0x00000000 | next region's first        |
|          |                |                  |            | pointer                    |
+----------+----------------+------------------+------------+----------------------------+
| 0x014    | ALLOC_LIMIT    | RW               | 0x00000000 | region end, exclusive      |
+----------+----------------+------------------+------------+----------------------------+
| 0x018    | ALLOC_NEXT     | RO               | 0x00000000 | next pointer               |
+----------+----------------+------------------+------------+----------------------------+
| 0x01C    | ID             | RO               | 0x44544301 | block identity             |
+----------+----------------+------------------+------------+----------------------------+

Every other offset reads 0, ignores writes and responds with pslverr. Reserved bits read 0 and ignore writes. Writes to read-only registers and bits are ignored without an error. STATUS reads 0x00000009 once INIT_DONE is set and until a region is loaded, because ALLOC_LOW is set while no pointer is left.

6.2 Fields
----------

The following table gives the fields of each register.

+--------------+--------+----------------+----------+--------------------------------------+
| Register     | Bits   | Field          | Access   | Description                          |
+==============+========+================+==========+======================================+
| CTRL         | 0      | ENABLE         | RW       | Opens tl_rd and tl_wr. The first     |
|              |        |                |          | write of 1 after a core reset also   |
|              |        |                |          | opens walk_rsp_ready and             |
|              |        |                |          | sch_cmp_ready, which stay open until |
|              |        |                |          | the next core reset. Cleared by a    |
|              |        |                |          | core reset.                          |
+--------------+--------+----------------+----------+--------------------------------------+
| CMD          | 0      | LP_FLUSH       | W1S      | Write 1 to write back every dirty LP |
|              |        |                |          | entry.                               |
+--------------+--------+----------------+----------+--------------------------------------+
| CMD          | 1      | FP_INVALIDATE  | W1S      | Write 1 to clear the FP caches.      |
+--------------+--------+----------------+----------+--------------------------------------+
| STATUS       | 0      | INIT_DONE      | RO       | The initialization sweep has         |
|              |        |                |          | finished.                            |
+--------------+--------+----------------+----------+--------------------------------------+
| STATUS       | 1      | LP_FLUSH_BUSY  | RO       | LP_FLUSH is running. Falls once the  |
|              |        |                |          | walk write of every line that was    |
|              |        |                |          | dirty at the command has been taken  |
|              |        |                |          | on walk_req, whether the flush or an |
|              |        |                |          | eviction wrote the line back.        |
+--------------+--------+----------------+----------+--------------------------------------+
| STATUS       | 2      | FP_INV_BUSY    | RO       | FP_INVALIDATE is running. Can fall   |
|              |        |                |          | before the command ends (section     |
|              |        |                |          | 6.3).                                |
+--------------+--------+----------------+----------+--------------------------------------+
| STATUS       | 3      | ALLOC_LOW      | RO       | tl_wr_ready is held low by the       |
|              |        |                |          | allocator (section 4.5). Set after a |
|              |        |                |          | core reset.                          |
+--------------+--------+----------------+----------+--------------------------------------+
| STATUS       | 4      | TABLE_ERR      | W1C      | A write-back found V1 = 0 and was    |
|              |        |                |          | dropped. Sticky.                     |
+--------------+--------+----------------+----------+--------------------------------------+
| TABLE_BASE   | 31:0   | TABLE_BASE     | RW       | Level-1 table DRAM line address bits |
|              |        |                |          | [39:8].                              |
+--------------+--------+----------------+----------+--------------------------------------+
| ALLOC_BASE   | 31:0   | ALLOC_BASE     | RW       | Shadow of the first pointer of the   |
|              |        |                |          | next region. Reads return the        |
|              |        |                |          | shadow.                              |
+--------------+--------+----------------+----------+--------------------------------------+
| ALLOC_LIMIT  | 31:0   | ALLOC_LIMIT    | RW       | End of the region in use. Reads      |
|              |        |                |          | return the limit of the last         |
|              |        |                |          | accepted load, not a refused value.  |
+--------------+--------+----------------+----------+--------------------------------------+
| ALLOC_NEXT   | 31:0   | ALLOC_NEXT     | RO       | The next pointer to be handed out.   |
+--------------+--------+----------------+----------+--------------------------------------+
| ID           | 31:0   | ID             | RO       | 0x44544301.                          |
+--------------+--------+----------------+----------+--------------------------------------+

6.3 Access rules
----------------

A register write takes effect in clk before pready is returned for it. A STATUS read after a CMD write therefore shows the command busy until it is done, or for FP_INVALIDATE until its early end given below. The following table gives the side effects of the writes.

+------------------+--------------------------------------------------------------+
| Write            | Effect                                                       |
+==================+==============================================================+
| CTRL             | ENABLE takes bit 0. tl_rd_ready and tl_wr_ready follow it    |
|                  | within three clk cycles of the write. walk_rsp_ready and     |
|                  | sch_cmp_ready open within three clk cycles of the first      |
|                  | write of 1 and stay open until the next core reset.          |
+------------------+--------------------------------------------------------------+
| CMD              | Starts each command written 1. When both are written,        |
|                  | LP_FLUSH runs first and FP_INVALIDATE follows once it is     |
|                  | done. Both show busy from the write.                         |
+------------------+--------------------------------------------------------------+
| STATUS           | Bit 4 written 1 clears TABLE_ERR, unless a dropped           |
|                  | write-back sets it in the same cycle. Other bits are         |
|                  | ignored.                                                     |
+------------------+--------------------------------------------------------------+
| TABLE_BASE       | Loads the table base.                                        |
+------------------+--------------------------------------------------------------+
| ALLOC_BASE       | Loads the shadow only.                                       |
+------------------+--------------------------------------------------------------+
| ALLOC_LIMIT      | Loads base from the shadow, limit from the write and next =  |
|                  | base together, in the clk cycle after the access.            |
+------------------+--------------------------------------------------------------+
| ALLOC_NEXT, ID   | None, without an error.                                      |
+------------------+--------------------------------------------------------------+

LP_FLUSH_BUSY falls once every slice has swept its sets and every walk request that the block held when the last slice finished has been taken on walk_req. A slice finishes only after every write-back that it held between the command and the end of its sweep has sent its walk write, so a line that a read evicted before the sweep reached it is waited for too. FP_INV_BUSY falls once the FP caches are cleared and every write accepted before then has left the reorder buffer, or earlier once the oldest of those writes waits for a pointer that the allocator cannot give. A write of those that leaves the reorder buffer after FP_INV_BUSY has fallen uses no FP candidate. A hit among them takes a fresh pointer, is sent with dup low and is not inserted into the FP cache.

While FP_INVALIDATE waits for LP_FLUSH, a write or a failed compare that waits for a pointer the allocator cannot give also ends FP_INV_BUSY, so the next region can be loaded. The clear then runs once LP_FLUSH is done, and CMD.FP_INVALIDATE can be written again meanwhile. From the fall of FP_INV_BUSY until the clear is done and every write accepted before its end has left the reorder buffer, no write uses an FP candidate, so no FP result read before the clear is used after FP_INV_BUSY has fallen.

The following table gives the accesses that are refused. A refused access responds with pslverr, reads 0 and has no effect.

+--------------------------+------------------------------------------------+
| Access                   | Refused when                                   |
+==========================+================================================+
| Any access               | The core is in reset or INIT_DONE is 0, as     |
|                          | seen in pclk.                                  |
+--------------------------+------------------------------------------------+
| Any access               | The offset is not in the map.                  |
+--------------------------+------------------------------------------------+
| CMD write                | A command written 1 is already busy. Neither   |
|                          | command then starts.                           |
+--------------------------+------------------------------------------------+
| TABLE_BASE write         | ENABLE is 1.                                   |
+--------------------------+------------------------------------------------+
| ALLOC_BASE write         | FP_INV_BUSY is 1.                              |
+--------------------------+------------------------------------------------+
| ALLOC_LIMIT write        | FP_INV_BUSY is 1, the ALLOC_BASE shadow is 0,  |
|                          | or the shadow is greater than the value        |
|                          | written.                                       |
+--------------------------+------------------------------------------------+

A region with base equal to limit is empty and is accepted. A CMD read returns 0 without an error. TABLE_BASE is written after a core reset and before ENABLE is set. The cached mappings belong to that table, and no command invalidates the LP cache, so a different table needs a core reset.

7 Resets
========

Each reset is asserted asynchronously and released two edges of its own clock after it rises. Each clock must run while its reset is low. Either clock may stop while its reset is not asserted. An APB access then waits until clk runs. rst_n must be held low for at least 16 clk cycles and presetn for at least 4 pclk cycles. The data path shares the core reset and drops the compare results that it owes. The following table gives the behaviour of each domain.

+------------------+--------------------------------+--------------------------------+
| Event            | Core (clk)                     | APB (pclk)                     |
+==================+================================+================================+
| rst_n low        | Every entry, queue, buffer and | The slave keeps working. Every |
|                  | register is cleared,           | access completes with pslverr  |
|                  | CTRL.ENABLE included. Walks in | high and prdata 0, and an      |
|                  | flight are discarded, and      | access that waits for the core |
|                  | outputs in flight are dropped. | is ended the same way.         |
|                  | tl_rd_ready, tl_wr_ready,      |                                |
|                  | walk_rsp_ready and             |                                |
|                  | sch_cmp_ready are low and      |                                |
|                  | every output valid is low.     |                                |
+------------------+--------------------------------+--------------------------------+
| After rst_n      | The slices sweep every macro   | Accesses complete with pslverr |
| rises            | word to 0, and INIT_DONE rises | until INIT_DONE is seen in     |
|                  | within 200 clk cycles. The     | pclk.                          |
|                  | traffic ports stay closed and  |                                |
|                  | the outputs idle until         |                                |
|                  | INIT_DONE is 1 and ENABLE has  |                                |
|                  | been written 1.                |                                |
+------------------+--------------------------------+--------------------------------+
| presetn low      | Unchanged. Traffic goes on.    | The slave and the pclk half of |
|                  |                                | the bridge return to idle, and |
|                  |                                | pready is low. Registers keep  |
|                  |                                | their values.                  |
+------------------+--------------------------------+--------------------------------+
| After presetn    | Unchanged.                     | The core status is             |
| rises            |                                | synchronized into pclk again,  |
|                  |                                | which takes about four pclk    |
|                  |                                | cycles. An access whose access |
|                  |                                | phase starts before then waits |
|                  |                                | with pready low and is then    |
|                  |                                | served.                        |
+------------------+--------------------------------+--------------------------------+

Clearing ENABLE closes tl_rd and tl_wr only. walk_rsp_ready and sch_cmp_ready stay open until the next core reset, so the outputs drain, and the misses, write-backs and dup writes in flight and an LP_FLUSH started with ENABLE clear complete.

8 Ordering
==========

The following table gives the outcome wherever requests can meet on one line, pointer, walk id or resource, or states that the order is free. A line means a host line address, and the reads and writes named are accepted in the order named unless said otherwise.

+-------+--------------------------------+-----------------------------------------------+
| Id    | Case                           | Outcome                                       |
+=======+================================+===============================================+
| O1    | Read and write to one line     | The read is ordered first and returns the old |
|       | accepted in one cycle          | pointer.                                      |
+-------+--------------------------------+-----------------------------------------------+
| O2    | Read after a write to its line | Held. It returns the write's final pointer,   |
|       | that has not had its last      | and its sch_rd handshake comes after that     |
|       | sch_wr handshake               | write's last sch_wr handshake.                |
+-------+--------------------------------+-----------------------------------------------+
| O3    | Read after a dup write to its  | Held until a result of 1, or until the        |
|       | line that awaits its compare   | handshake of the second write after a result  |
|       | result                         | of 0. It returns P or Q.                      |
+-------+--------------------------------+-----------------------------------------------+
| O4    | Two reads to one line          | The order of their sch_rd handshakes is free. |
|       |                                | Each returns the pointer as of its own        |
|       |                                | acceptance.                                   |
+-------+--------------------------------+-----------------------------------------------+
| O5    | Read or write behind a read    | Held until the miss has sent its translated   |
|       | miss of its line, including    | read. The line is walked once.                |
|       | one still in the macro stage   |                                               |
+-------+--------------------------------+-----------------------------------------------+
| O6    | Two writes to one line         | Applied in acceptance order. The later        |
|       |                                | write's old pointer is the earlier write's    |
|       |                                | final pointer, and the sch_wr handshakes and  |
|       |                                | sch_rc updates of the two come in acceptance  |
|       |                                | order.                                        |
+-------+--------------------------------+-----------------------------------------------+
| O7    | Dup write followed by a host   | The second write waits. Its old pointer is P  |
|       | write to the same line before  | after a result of 1, or Q after a result of   |
|       | the compare result             | 0, and its sch_wr follows the first write's   |
|       |                                | last sch_wr.                                  |
+-------+--------------------------------+-----------------------------------------------+
| O8    | Two writes with one            | Both may take fresh lines, and both may be    |
|       | fingerprint in flight          | inserted. The later write is never sent as a  |
|       |                                | duplicate of the earlier write's line before  |
|       |                                | the earlier write's sch_wr handshake. The     |
|       |                                | mapping is correct, and the duplicate may not |
|       |                                | be found.                                     |
+-------+--------------------------------+-----------------------------------------------+
| O9    | Writes to different lines      | The order of their sch_wr handshakes is free, |
|       |                                | and so is the order of their sch_rc updates.  |
|       |                                | A count may therefore reach 0 before an       |
|       |                                | increment of another line arrives.            |
+-------+--------------------------------+-----------------------------------------------+
| O10   | sch_wr and sch_rc of one write | The order is free.                            |
+-------+--------------------------------+-----------------------------------------------+
| O11   | Old pointer equals new pointer | No sch_rc update.                             |
+-------+--------------------------------+-----------------------------------------------+
| O12   | Read or write of a dirty line  | Held from the install's set read until the    |
|       | that is being evicted (the     | victim's write-back has been issued. The      |
|       | victim)                        | request then misses and walks. Its level-2    |
|       |                                | read reaches walk_req after the write-back's  |
|       |                                | walk write, so it returns the written pointer |
|       |                                | (section 5.3).                                |
+-------+--------------------------------+-----------------------------------------------+
| O13   | Walk read after a walk write   | The read returns the written word (responder  |
|       | to the same DRAM line          | duty, section 5.3).                           |
+-------+--------------------------------+-----------------------------------------------+
| O14   | Read during LP_FLUSH           | Returns the line's pointer. It may be held    |
|       |                                | while that line's write-back is in flight.    |
|       |                                | The order of reads and the flush is free.     |
+-------+--------------------------------+-----------------------------------------------+
| O15   | Write during LP_FLUSH          | Applied normally. The line may be dirty again |
|       |                                | when LP_FLUSH_BUSY falls.                     |
+-------+--------------------------------+-----------------------------------------------+
| O16   | Two misses to one set          | Both are installed, in either order, each in  |
|       |                                | a way that no entry pins at its install, so   |
|       |                                | two installs in flight never share a way.     |
|       |                                | Once the first has completed or handed over   |
|       |                                | to its victim's write-back, the second may    |
|       |                                | evict it. A dirty victim is written back, and |
|       |                                | no set holds one tag twice.                   |
+-------+--------------------------------+-----------------------------------------------+
| O17   | Install into a set whose four  | Waits until a way is unpinned.                |
|       | ways are all pinned            |                                               |
+-------+--------------------------------+-----------------------------------------------+
| O18   | FP lookup and FP insert to one | The lookup may or may not see an insert in    |
|       | set                            | flight. A write of the same bytes without     |
|       |                                | tl_wr_unique, accepted 34 or more cycles      |
|       |                                | after the sch_wr handshake of the inserting   |
|       |                                | write, finds the insert (Kokshetau-DTC        |
|       |                                | specification, section 4.8), unless a later   |
|       |                                | insert to the set or FP_INVALIDATE has        |
|       |                                | replaced it, or the insert reached its slice  |
|       |                                | while FP_INVALIDATE ran there.                |
+-------+--------------------------------+-----------------------------------------------+
| O19   | FP lookup whose partial        | Either candidate may be returned. An insert   |
|       | fingerprint is in both ways    | overwrites a way that holds its partial       |
|       |                                | fingerprint, so inserts do not create such a  |
|       |                                | pair.                                         |
+-------+--------------------------------+-----------------------------------------------+
| O20   | FP lookup racing FP_INVALIDATE | A candidate read before its set was cleared   |
|       |                                | may be used until FP_INV_BUSY falls. After    |
|       |                                | that no candidate older than the command is   |
|       |                                | returned. A write accepted before the FP      |
|       |                                | caches were cleared whose candidate is still  |
|       |                                | unused when FP_INV_BUSY falls takes a fresh   |
|       |                                | pointer instead.                              |
+-------+--------------------------------+-----------------------------------------------+
| O21   | FP insert racing FP_INVALIDATE | An insert sent before the CMD write is        |
|       |                                | applied before the clear and is cleared. An   |
|       |                                | insert that reaches the slice before the      |
|       |                                | command, including one sent after the CMD     |
|       |                                | write while the command waits behind          |
|       |                                | LP_FLUSH, is cleared. An insert that reaches  |
|       |                                | the slice after the command waits for the     |
|       |                                | clear and stays.                              |
+-------+--------------------------------+-----------------------------------------------+
| O22   | Walk responses out of order    | Allowed. Each is matched by its id.           |
+-------+--------------------------------+-----------------------------------------------+
| O23   | Walk requests of one slice and | One slice's requests leave in its order. The  |
|       | of different slices            | order across slices is free.                  |
+-------+--------------------------------+-----------------------------------------------+
| O24   | Walk response for an id with   | Taken and dropped.                            |
|       | no read outstanding            |                                               |
+-------+--------------------------------+-----------------------------------------------+
| O25   | Walk id reuse                  | An id is used again only after its response   |
|       |                                | has been taken or after a core reset.         |
+-------+--------------------------------+-----------------------------------------------+
| O26   | Region change while traffic is | The ALLOC_LIMIT write loads base, limit and   |
|       | enabled                        | next in one cycle. Pointers handed out before |
|       |                                | it come from the old region and after it from |
|       |                                | the new one, and no other pointer is handed   |
|       |                                | out.                                          |
+-------+--------------------------------+-----------------------------------------------+
| O27   | Region write while             | Refused with pslverr.                         |
|       | FP_INVALIDATE is busy          |                                               |
+-------+--------------------------------+-----------------------------------------------+
| O28   | Region nearly empty            | tl_wr_ready falls before any accepted write   |
|       |                                | could wait for a pointer. Reads go on, and    |
|       |                                | ALLOC_LOW is set.                             |
+-------+--------------------------------+-----------------------------------------------+
| O29   | CMD write while a command      | Refused with pslverr, whole. The running      |
|       | written 1 is busy              | command is not disturbed.                     |
+-------+--------------------------------+-----------------------------------------------+
| O30   | Core reset with walks in       | The walks are discarded, and no response to   |
|       | flight                         | them arrives after rst_n falls.               |
+-------+--------------------------------+-----------------------------------------------+
| O31   | Core reset with outputs in     | Every output valid falls, and those transfers |
|       | flight                         | are lost.                                     |
+-------+--------------------------------+-----------------------------------------------+
| O32   | Core reset with an APB access  | The access completes, either normally or with |
|       | in flight                      | pslverr and prdata 0. After the reset every   |
|       |                                | register holds its reset value.               |
+-------+--------------------------------+-----------------------------------------------+
| O33   | APB reset with an access in    | The access completes in the register file or  |
|       | flight                         | not at all. No pready is given for it. An     |
|       |                                | access that starts within about four pclk     |
|       |                                | cycles after presetn rises waits with pready  |
|       |                                | low and is then served (section 7).           |
+-------+--------------------------------+-----------------------------------------------+
| O34   | ENABLE cleared during traffic  | tl_rd_ready and tl_wr_ready fall. Outputs     |
|       |                                | drain, commands go on, and walk responses and |
|       |                                | compare results are still taken, so the work  |
|       |                                | in flight completes (section 7).              |
+-------+--------------------------------+-----------------------------------------------+
| O35   | Two walk writes to one DRAM    | Applied in acceptance order (responder duty,  |
|       | line                           | section 5.3). The walk writes of one host     |
|       |                                | line come from one slice and leave in its     |
|       |                                | order.                                        |
+-------+--------------------------------+-----------------------------------------------+
| O36   | Read that stays in flight, for | Read acceptance stops once 96 to 127 later    |
|       | example held behind a remap    | reads have been accepted, and resumes when it |
|       |                                | leaves.                                       |
+-------+--------------------------------+-----------------------------------------------+
| O37   | More than 16 dup writes        | The 17th dup write and every translated write |
|       | awaiting their compare results | behind it wait before sch_wr until a result   |
|       |                                | is taken (section 4.4).                       |
+-------+--------------------------------+-----------------------------------------------+
| O38   | Compare result offered while   | Not taken. sch_cmp_ready stays low.           |
|       | no result is owed              |                                               |
+-------+--------------------------------+-----------------------------------------------+
| O39   | Read waiting for a free cycle  | tl_rd_ready falls for one cycle, at most once |
|       | of sch_rd after 64 or more     | in 12 cycles, while such a read waits at the  |
|       | later reads were accepted      | head of its slice's read buffer in the        |
|       |                                | egress. A late read behind newer hits of its  |
|       |                                | slice waits for O36 instead (section 4.6).    |
+-------+--------------------------------+-----------------------------------------------+
| O40   | Write whose FP candidate names | The write takes a fresh pointer with dup low, |
|       | a line whose filling write has | which is not inserted. No write is compared   |
|       | not been taken on sch_wr       | with a line before the write that fills it.   |
+-------+--------------------------------+-----------------------------------------------+

9 Slice boundary channels
=========================

9.1 Credit rule
---------------

This section describes the internal interface between dtc_top and each dtc_slice. All channels are on clk and are registered on both sides, and no ready crosses the boundary. A channel with a credit works as follows. The sender keeps a counter that a core reset sets to the receiver's queue depth, sends only while the counter is above 0 and subtracts one for each transfer. The receiver pulses the credit for one cycle each time it frees a slot, and the sender adds one. The credits of request channels are slice outputs named ``rs_<channel>_credit``, and the credits of response channels are slice inputs named ``rq_<channel>_credit``. Channels without a credit are always taken.

9.2 Requests
------------

The top sends the requests in the following table to a slice.

+------------------+----------------------------------------------+------------------------+
| Channel          | Fields                                       | Credit                 |
+==================+==============================================+========================+
| rq_lookup        | valid, key[36:0], tag[11:0], rseq[7:0],      | LOOKUP_CREDITS (8)     |
|                  | ahead[2:0]                                   |                        |
+------------------+----------------------------------------------+------------------------+
| rq_begin         | valid, key[36:0], tag[11:0], seq[7:0]        | BEGIN_CREDITS (8)      |
+------------------+----------------------------------------------+------------------------+
| rq_complete      | valid, seq[7:0], ptr[31:0], dup              | COMPLETE_CREDITS (8)   |
+------------------+----------------------------------------------+------------------------+
| rq_fplookup      | valid, set[7:0], pfp[29:0], seq[7:0]         | FPLOOKUP_CREDITS (8)   |
+------------------+----------------------------------------------+------------------------+
| rq_fpinsert      | valid, set[7:0], pfp[29:0], ptr[31:0]        | FPINSERT_CREDITS (8)   |
+------------------+----------------------------------------------+------------------------+
| rq_walkword      | valid, entry[4:0], word[31:0]                | none                   |
+------------------+----------------------------------------------+------------------------+
| rq_accepted      | valid, entry[4:0]                            | none                   |
+------------------+----------------------------------------------+------------------------+
| rq_compare       | valid, entry[4:0], match, ptr[31:0] (fresh   | none                   |
|                  | pointer when match is 0)                     |                        |
+------------------+----------------------------------------------+------------------------+
| rq_command       | valid, op[1:0] (1 LP_FLUSH, 2 FP_INVALIDATE) | none, one command at a |
|                  |                                              | time until rs_done     |
+------------------+----------------------------------------------+------------------------+

rq_lookup carries the read's number (rseq), which returns with its translated read. A begin is never sent ahead of an older read of its slice, and a read and a begin that leave in one cycle are taken read first. A read may be sent ahead of begins of older writes of its slice. Its ahead field then gives how many of them come before and including the youngest of its own line, and is 0 when no begin of its line is still to come. The slice keeps the order of each line with that count and compares no write numbers with reads (Kokshetau-DTC specification, section 4.3). rq_complete is sent in seq order. rq_accepted reaches the slice 3 cycles after the sch_wr handshake of its write, and rq_compare of the same write always arrives later. rq_command FP_INVALIDATE is sent after every FP insert sent before the CMD write.

9.3 Responses
-------------

A slice sends the responses in the following table to the top.

+------------------+----------------------------------------------+------------------------+
| Channel          | Fields                                       | Credit                 |
+==================+==============================================+========================+
| rs_read          | valid, ptr[31:0], tag[11:0], unmapped,       | READ_CREDITS (5) for a |
|                  | rseq[7:0], late (a replay or a fill)         | new read's hit,        |
|                  |                                              | LATE_CREDITS (1) for a |
|                  |                                              | late read, returned on |
|                  |                                              | rq_read_late_credit    |
+------------------+----------------------------------------------+------------------------+
| rs_write         | valid, ptr[31:0], tag[11:0], dup, entry[4:0] | WRITE_CREDITS (2)      |
+------------------+----------------------------------------------+------------------------+
| rs_refcnt        | valid, inc_valid, inc_ptr[31:0], dec_valid,  | REFCNT_CREDITS (2)     |
|                  | dec_ptr[31:0]                                |                        |
+------------------+----------------------------------------------+------------------------+
| rs_fpresult      | valid, seq[7:0], hit, ptr[31:0]              | FPRESULT_CREDITS (2)   |
+------------------+----------------------------------------------+------------------------+
| rs_walk          | valid, entry[4:0], level2, write, key[36:0], | WALK_CREDITS (2)       |
|                  | base[31:0], wdata[31:0]                      |                        |
+------------------+----------------------------------------------+------------------------+
| rs_done          | a one-cycle pulse per command                | none                   |
+------------------+----------------------------------------------+------------------------+
| rs_ready         | a level, high once the initialization sweep  | none                   |
|                  | has finished                                 |                        |
+------------------+----------------------------------------------+------------------------+

rs_refcnt leaves in the same cycle as the rs_write of its write, and a write with an update is sent only with both credits. inc_valid and dec_valid are low after a core reset, and the top reads them only with rs_refcnt_valid. The rs_read order of a slice is free, because a replay or a fill gives way to hit results and is sent only in a cycle in which no hit is sent. FP results of one slice are sent in lookup arrival order. The top forms the walk address from rs_walk for slice s, with line = {key, s} (40 bits). A level-1 request goes to {TABLE_BASE + line[39:16], line[15:8]}, word line[7:4]. A level-2 request goes to {8'b0, base}, word line[3:0]. Only level-2 requests may write. The top returns a read's selected word on rq_walkword, by entry, and drops responses to ids with no read outstanding.

9.4 Timing at the boundary
--------------------------

Every slice input and output is a register, and each side may use 40% of the period from its register to the pin. For a read hit, rq_lookup_valid is high at the slice in cycle 2 of the read and rs_read_valid is high in cycle 6 (Kokshetau-DTC specification, section 3.1). The slice takes no request before rs_ready is high, and the top sends none.
